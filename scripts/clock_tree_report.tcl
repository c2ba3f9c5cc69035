# Utilization and clock trees of a level

set level $::env(ANALYSIS_LEVEL)
set database $::env(ANALYSIS_DB)
set spef $::env(ANALYSIS_SPEF)
set platform $::env(PLATFORM_DIR)
set corner $::env(ANALYSIS_CORNER)
set suffix [dict get {slow SS fast FF typical TT} $corner]
set rows_file $::env(ANALYSIS_ROWS)

foreach path [list $database $spef constraints/$level.func.sdc] {
    if {![file exists $path]} {
        puts "FAIL: $level: missing $path"
        exit 1
    }
}

# read the corner's libraries
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
        if {[string match *_250407.lib* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
foreach lib $::env(FLOW_MACRO_LIBS) {
    read_liberty -corner $corner $lib
}
foreach lib [lsearch -all -inline $::env(FLOW_BLOCK_LIBS) *_${suffix}.lib] {
    read_liberty -corner $corner $lib
}
puts "clock tree report: $level at $suffix from $database"
read_db $database
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_propagated_clock [all_clocks]
# Report the tree without the SDC's 5% derates, so that the skew is the tree's own.
unset_timing_derate

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# measure utilization: cells, taps and macros over the core
# The top's rows stop short of the PLL area and the clusters, so the top counts the die less the clusters.
set used 0.0
set base [expr {$level eq "mud_cluster" ? [$block getCoreArea] : [$block getDieArea]}]
set core [expr {double([$base dx]) * [$base dy] / $dbu / $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "mud_cluster"} {
        set core [expr {$core - [area $master]}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [area $master]}]
}
set utilization [expr {100.0 * $used / $core}]

# find clocks without a tree
# A register whose clock pin sits on the clock port's own net has no tree in front of it.
set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        puts "FAIL: $level: clock $name reaches no register"
        incr failures
        continue
    }
    set bare 0
    foreach source [get_property $clock sources] {
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $source]] {
            if {[lsearch -exact $sinks $pin] >= 0} {
                incr bare
            }
        }
    }
    if {$bare} {
        puts "FAIL: $level: clock $name has no tree in front of $bare of its [llength $sinks] registers"
        incr failures
    }
}

# measure insertion delay and skew at the registers
# Memories, hardened blocks and clock gates are no sinks of the tree, as sign-off counts them.
set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set early {}
    set late {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
        set min [get_property $pin arrival_min_rise]
        set max [get_property $pin arrival_max_rise]
        if {![string is double -strict $min] || ![string is double -strict $max]} {
            puts "FAIL: $level: no clock arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        lappend early $min
        lappend late $max
    }
    if {![llength $late]} {
        puts "FAIL: $level: clock $name has no register with a clock arrival"
        incr failures
        continue
    }
    set insertion_min [tcl::mathfunc::min {*}$early]
    set insertion_max [tcl::mathfunc::max {*}$late]
    if {$insertion_max <= 0.0} {
        puts "FAIL: $level: clock $name has no insertion delay at $suffix"
        incr failures
    }
    lappend rows [format "%-12s %-6s %-9s %7d %6.1f%% %10.1f %10.1f %7.1f" $level $suffix $name [llength $late] \
        $utilization $insertion_min $insertion_max [expr {$insertion_max - $insertion_min}] ]
}

# write this corner's rows
set file [open $rows_file w]
puts $file [join $rows \n]
close $file
puts [join $rows \n]
if {$failures} {
    puts "clock tree report: $level at $suffix: $failures failures"
    exit 1
}
