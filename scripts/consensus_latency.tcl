# Consensus round trip on the final netlist

set platform $::env(PLATFORM_DIR)
set out $::env(ANALYSIS_OUT)
set limit_cycles 10
set clusters {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
set fields {data valid tag solve pair}
set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}
proc need {path} {
    if {![file exists $path]} {
        puts "FAIL: missing $path"
        exit 1
    }
    return $path
}

# link the top with four clusters
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        if {[string match *_250407.lib* $lib]} continue
        read_liberty $lib
    }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty [need $lib]
}
read_verilog [need $out/mud_top.v]
read_verilog [need $out/mud_cluster.v]
if {![link_design -no_black_boxes mud_top]} {
    puts "FAIL: the netlists do not link"
    exit 1
}
puts "consensus latency: linked $out/mud_top.v with four instances of $out/mud_cluster.v"

# helpers over register instances
# Registers are kept by name with their objects, because names hold brackets that patterns would read.
proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        set ::cells($name) $cell
        dict set found $name 1
    }
    return [dict keys $found]
}

# Scan inputs and enables are left out, because the loop runs in functional mode.
proc data_endpoints {pins} {
    set kept {}
    foreach pin [get_fanout -from $pins -endpoints_only] {
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock] ||
            [get_property $pin name] in {SI SE}} continue
        lappend kept $pin
    }
    return $kept
}
proc register_outputs {names} {
    set pins {}
    foreach name $names {
        lappend pins {*}[get_pins -of_objects $::cells($name) -filter "direction == output"]
    }
    return $pins
}
proc register_name {name} {
    regsub {^u_cluster[0-3]/} $name {} name
    regsub {\$_.*$} $name {} name
    regsub -all {\[\d+\]} $name {} name
    return $name
}

# find each cluster's output and input registers
set output_registers {}
set input_registers {}
set input_names {}
set feeds {}
foreach cluster $clusters {
    foreach field $fields {
        set ports [get_pins -quiet $cluster/cns_o_$field*]
        if {![llength $ports]} {
            fail "no port $cluster/cns_o_$field"
            continue
        }
        set starts [get_fanin -to $ports -startpoints_only]
        # The fusion node takes the labels from one cluster alone, so the others' labels have no load.
        if {![llength $starts] && $field ne "data"} {
            puts "consensus latency: $cluster/cns_o_$field is not read at the top"
        } else {
            set clocks [lsearch -all -inline -exact [lmap pin $starts {get_property $pin is_register_clock}] 1]
            set drivers [registers_of [lmap pin $starts {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]]
            if {[llength $clocks] != [llength $starts] || [llength $drivers] != [llength $ports]} {
                fail "$cluster/cns_o_$field: [llength $ports] bits are not driven straight from [llength $ports] registers"
            }
            dict set output_registers $cluster $field $drivers
        }

        set ports [get_pins -quiet $cluster/cns_i_$field*]
        if {![llength $ports]} {
            fail "no port $cluster/cns_i_$field"
            continue
        }
        foreach port $ports {
            foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
                if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
                    dict set feeds [get_full_name $pin] [list $cluster $field] 1
                }
            }
        }
        set captured [registers_of [data_endpoints $ports]]
        if {[llength $captured] < [llength $ports]} {
            fail "$cluster/cns_i_$field: [llength $ports] bits reach only [llength $captured] registers"
        }
        foreach name $captured {
            dict set input_registers $name $cluster
            dict set input_names $cluster $field [register_name $name] 1
        }
    }
}
if {$failures} {
    exit 1
}
puts "consensus latency: [dict size $input_registers] consensus input registers in the four clusters"

# walk the register stages from each cluster's output registers
# The first stage is the output register and the last the input register, so a value takes one cycle
# fewer than there are stages. The walk starts at the cluster's pins, because the timer's fanout does not
# leave a cluster's inner nets for the top's.
set rows {}
foreach cluster $clusters {
    foreach field $fields {
        if {![dict exists $output_registers $cluster $field]} continue
        set first [dict get $output_registers $cluster $field]
        set seen [dict create {*}[concat {*}[lmap name $first {list $name 1}]]]
        set stages [list [lsort -unique [lmap name $first {register_name $name}]]]
        set reached {}
        set pins [get_pins $cluster/cns_o_$field*]
        for {set stage 2} {$stage <= 16 && [llength $pins] && [dict size $reached] < 4} {incr stage} {
            # A cone that drives a cluster's consensus input reaches that cluster's input register here.
            set names {}
            foreach pin [get_fanout -from $pins] {
                set name [get_full_name $pin]
                if {![dict exists $feeds $name]} continue
                foreach input [dict keys [dict get $feeds $name]] {
                    lassign $input target target_field
                    if {![dict exists $reached $target]} {
                        dict set reached $target $stage
                    }
                    lappend names {*}[dict keys [dict get $input_names $target $target_field]]
                }
            }
            set next {}
            foreach name [registers_of [data_endpoints $pins]] {
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                lappend next $name
                lappend names [register_name $name]
            }
            lappend stages [lsort -unique $names]
            set pins [register_outputs $next]
        }
        foreach target $clusters {
            if {![dict exists $reached $target]} {
                fail "cns_o_$field of $cluster does not reach the consensus inputs of $target within 16 stages"
                continue
            }
            lappend rows [list $cluster $field $target [dict get $reached $target]]
        }
        dict set path $cluster $field $stages
    }
}
if {![llength $rows]} {
    puts "consensus latency: no path found"
    exit 1
}

# print the data path and check its registers against the RTL
# Each stage's register must be assigned in the RTL under the name that synthesis kept.
set rtl ""
foreach file $::env(CONSENSUS_RTL) {
    set channel [open [need $file]]
    append rtl [read $channel] \n
    close $channel
}
set counts [lsort -integer -unique [lmap row $rows {lindex $row 3}]]
set stages [lindex $counts end]
puts "consensus data path from u_cluster0 to every cluster, register by stage:"
for {set stage 1} {$stage <= $stages} {incr stage} {
    set names [lindex [dict get $path u_cluster0 data] [expr {$stage - 1}]]
    set unknown {}
    foreach name $names {
        set register [lindex [split $name .] end]
        if {![regexp "\\m[string map {. \\.} $register]\\M(\\s*\\\[\[^\\\]\]*\\\])*\\s*<=" $rtl]} {
            lappend unknown $register
        }
    }
    puts [format "  %2d  %s" $stage [join $names ", "]]
    if {[llength $unknown]} {
        fail "stage $stage: no register named [join $unknown {, }] in the RTL"
    }
}
puts "consensus latency: [llength $rows] combinations of source cluster, field and target cluster"
foreach row $rows {
    lassign $row cluster field target stage
    if {[llength $counts] > 1 && $stage != $stages} {
        puts [format "  %s cns_o_%s to %s: %d registers" $cluster $field $target $stage]
    }
}

# cross-check with the specification's table
# Its consensus loop table lists one row for each register, numbered by clock edge.
set channel [open [need $::env(CONSENSUS_SPEC)]]
set text [read $channel]
close $channel
set planned -1
if {![regexp {\nConsensus loop\n~+\n(.*?)\n[^\n]+\n[-=~]{4,}\n} $text -> section] ||
    ![regexp {takes (\d+) cycles} $section -> planned]} {
    fail "the specification has no consensus loop section that gives its cycles"
} else {
    set edges [regexp -all -line {^\s+\* - \d+$} $section]
    puts "specification: $planned cycles, $edges registers in its table"
    if {$edges != $planned + 1} {
        fail "the specification's table lists $edges registers for $planned cycles"
    }
}

# judge the loop
set measured [expr {$stages - 1}]
if {[llength $counts] > 1} {
    fail "clusters and fields disagree: [join $counts {, }] register stages"
}
if {$planned >= 0 && $measured != $planned} {
    fail "the netlist takes $measured cycles, the specification $planned"
}
if {$measured > $limit_cycles} {
    fail "the loop takes $measured cycles, more than $limit_cycles"
}
if {$failures} {
    puts "consensus latency: $failures failures"
    exit 1
}
puts "pass: consensus round trip $stages registers, $measured cycles (at most $limit_cycles), as the specification plans"
