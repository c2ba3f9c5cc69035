# Flat timing across the hierarchy

set platform $::env(PLATFORM_DIR)
set out $::env(ANALYSIS_OUT)
set instances {u_cluster0 u_cluster1 u_cluster2 u_cluster3}
file mkdir $out

proc need {path} {
    if {![file exists $path]} {
        puts "FAIL: missing $path"
        exit 1
    }
    return $path
}

# write one level's netlist and parasitics
# ASAP7's extraction rules hold a single model, so one extraction serves the slow and the fast corner.
if {$::env(FLAT_STEP) eq "export"} {
    set level $::env(ANALYSIS_LEVEL)
    puts "flat timing: writing the netlist and parasitics of $level from $::env(ANALYSIS_DB)"
    read_db [need $::env(ANALYSIS_DB)]

    # leave fill, decap and taps out of the netlist, since they have no timing view
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$level.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$level.spef
    puts "flat timing: wrote $out/$level.v and $out/$level.spef"
    exit 0
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set suffix [dict get {slow SS fast FF} $corner]
set reference $::env(FLAT_REFERENCE)
set name ${mode}_$suffix
set label [dict get {flat "the mean over both levels' registers" top "the mean over the top's own registers"} $reference]
puts "flat timing: $mode mode at $suffix, port budgets from $label"

# read the corner's libraries
# The cluster is linked from its netlist, so its own timing views stay out of this session.
define_corners $corner
foreach vt {RVT LVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${suffix}_nldm_2*.lib*]] {
        if {[string match *_250407.lib* $lib]} continue
        read_liberty -corner $corner $lib
    }
}
foreach lib $::env(FLAT_MACRO_LIBS) {
    read_liberty -corner $corner [need $lib]
}

# link the top with four clusters
read_verilog [need $out/mud_top.v]
read_verilog [need $out/mud_cluster.v]
if {![link_design -no_black_boxes mud_top]} {
    puts "FAIL: the netlists do not link from Liberty and the cluster's netlist"
    exit 1
}
foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
        puts "FAIL: no instance $instance in the linked top"
        exit 1
    }
}
puts "flat timing: linked [llength [get_cells -hierarchical *]] instances"

# read the parasitics
read_spef [need $out/mud_top.spef]
foreach instance $instances {
    read_spef -path $instance [need $out/mud_cluster.spef]
}

# check the annotation
# Drivers with no load, such as the full adders' unused outputs, have no parasitics and count as unannotated.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL: unreadable annotation report: $annotation"
    exit 1
}
puts "flat timing: $unannotated drivers without parasitics, $partial in part"
foreach line [split $annotation \n] {
    set line [string trim $line]
    if {$line eq "" || [string match Found* $line]} continue
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
        puts "FAIL: unreadable line in the annotation report: $line"
        exit 1
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        puts "FAIL: [get_full_name $pin] drives a load but has no parasitics"
        exit 1
    }
}
if {$partial} {
    puts "FAIL: $partial drivers have parasitics only in part"
    exit 1
}

# stop the clusters' clock for the top's own mean
# The SDC's port delays count from the register nearest the mean clock arrival of the registers that the
# clock reaches when it is read. For the top's own mean, the tree inside each cluster is cut at its root
# while the SDC is read and joined again after, so that the reference is a top register.
set cluster_roots {}
if {$reference eq "top"} {
    foreach instance $instances {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet $instance/clk_core]] {
            if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
                lappend cluster_roots $pin
            }
        }
    }
    if {![llength $cluster_roots]} {
        puts "FAIL: no clock root found inside the clusters"
        exit 1
    }
    set_disable_timing $cluster_roots
    puts "flat timing: clk_core stopped at [llength $cluster_roots] pins inside the clusters while the SDC is read"
}

# read the top's constraints behind a built tree
set ::clock_tree_built 1
set sdc_dir [expr {[info exists ::env(FLAT_SDC_DIR)] ? $::env(FLAT_SDC_DIR) : "constraints"}]
read_sdc [need $sdc_dir/mud_top.$mode.sdc]
set_propagated_clock [all_clocks]
set reference_arrival [mean_clock_arrival clk_core]
set counted 0
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    if {[string match u_cluster* [get_full_name $pin]] && [string is double -strict [get_property $pin arrival_max_rise]]} {
        incr counted
    }
}
if {$reference eq "top"} {
    if {$counted} {
        puts "FAIL: clk_core still reaches $counted cluster registers while the SDC is read"
        exit 1
    }
    unset_disable_timing $cluster_roots
} elseif {!$counted} {
    puts "FAIL: clk_core reaches no cluster register while the SDC is read"
    exit 1
}
puts [format "flat timing: port budgets count from %.1f ps, %s" $reference_arrival $label]
# The cluster's memories have only a typical view too, so they carry the cluster's 10% derate here.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# compare clk_core's arrival at the top's registers and at the clusters'
set starts [all_registers -clock_pins]
set ends [all_registers -data_pins]
set arrivals {}
foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
    set level [expr {[string match u_cluster* [get_full_name $pin]] ? "cluster" : "top"}]
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
        dict lappend arrivals $level $arrival
    }
}
foreach level {top cluster} {
    if {![dict exists $arrivals $level]} {
        puts "FAIL: no clk_core arrival at the $level registers"
        exit 1
    }
    set times [dict get $arrivals $level]
    puts [format "flat timing: clk_core reaches %d %s registers at %.1f to %.1f ps, %.1f on average" \
        [llength $times] $level [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# judge every port path
set failures 0
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
report_checks -path_delay min_max -from $inputs -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $out/flat_${name}_$reference.ports.rpt
report_checks -path_delay min_max -to $outputs -group_path_count 5 -format full_clock_expanded -digits 1 \
    >> $out/flat_${name}_$reference.ports.rpt
foreach side {max min} check {setup hold} {
    set worst ""
    foreach path [concat \
        [find_timing_paths -path_delay $side -from $inputs -group_path_count 1 -sort_by_slack] \
        [find_timing_paths -path_delay $side -to $outputs -group_path_count 1 -sort_by_slack]] {
        set slack [get_property $path slack]
        if {[string is double -strict $slack] && ($worst eq "" || $slack < [lindex $worst 0])} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        puts "FAIL: $name $check: the timer found no port path"
        incr failures
        continue
    }
    set failing [llength [find_timing_paths -path_delay $side -from $inputs -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
    incr failing [llength [find_timing_paths -path_delay $side -to $outputs -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0]]
    lassign $worst slack from to
    set verdict [expr {$slack >= 0 && !$failing ? "pass" : "FAIL"}]
    puts [format "%s: %s %s at ports against the %s mean: worst %.1f ps from %s to %s, %d failing endpoints" \
        $verdict $name $check $reference $slack $from $to $failing]
    if {$verdict ne "pass"} {
        incr failures
    }
}

# end the session of the top's mean
# Paths between registers do not depend on the port reference, so only the session of the flat mean judges them.
if {$reference ne "flat"} {
    exit [expr {$failures > 0}]
}

# report the worst paths between registers
report_checks -path_delay max -from $starts -to $ends -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $out/flat_$name.setup.rpt
report_checks -path_delay min -from $starts -to $ends -group_path_count 20 -format full_clock_expanded -digits 1 \
    > $out/flat_$name.hold.rpt

# sort the failing paths between registers by where they start and end
proc place_of {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^(u_cluster[0-3])/} $name -> instance]} {
        return $instance
    }
    return top
}
foreach side {max min} check {setup hold} {
    set worst {}
    set counts {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
        set from [place_of [get_property $end startpoint]]
        set to [place_of [get_property $end endpoint]]
        if {$from eq "port" || $to eq "port"} continue
        set kind [expr {$from ne $to ? "across" : "within"}]
        set slack [get_property $end slack]
        dict incr counts $kind
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]]
        }
    }
    set registers [find_timing_paths -path_delay $side -from $starts -to $ends -group_path_count 1 -sort_by_slack]
    if {![llength $registers]} {
        puts "FAIL: $name $check: the timer found no path between registers"
        incr failures
        continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $registers {get_property $end slack}]]
    if {![string is double -strict $slack]} {
        puts "FAIL: $name $check: no slack from the timer ($slack)"
        incr failures
        continue
    }
    foreach kind {across within} {
        if {[dict exists $counts $kind]} {
            lassign [dict get $worst $kind] path_slack from to
            puts [format "  %s %s: %d endpoints fail %s, worst %.1f ps from %s to %s" $name $check \
                [dict get $counts $kind] [dict get {across "across levels" within "within a level"} $kind] \
                $path_slack $from $to]
        }
    }
    set failing [expr {[dict exists $counts across] ? [dict get $counts across] : 0}]
    incr failing [expr {[dict exists $counts within] ? [dict get $counts within] : 0}]
    set verdict [expr {$slack >= 0 && !$failing ? "pass" : "FAIL"}]
    puts [format "%s: %s %s: worst slack between registers %.1f ps, %d failing endpoints" $verdict $name $check $slack $failing]
    if {$verdict ne "pass"} {
        incr failures
    }
}
exit [expr {$failures > 0}]
