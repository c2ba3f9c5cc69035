# Port register clock branches

# The tree builder reaches the port registers at the block edge through fewer buffers and longer leaf
# wires than the average register, so their clock arrives early at SS and late at FF against the mean
# that the port budgets follow. Each leaf that clocks port registers and lies shallower than the mean
# gets one more buffer level, placed among its port registers, which gives the branch the buffer depth of
# the average sink and a short leaf wire. Settings: port_branch_buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# count the buffers between a clock pin and the clock port
proc clock_depth {iterm} {
    set depth 0
    set net [$iterm getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && $depth < 64} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        incr depth
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $depth
}

# leaf net length as half the perimeter of its pins' box
proc leaf_length {net} {
    set box [odb::Rect]
    $box mergeInit
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} {
            $box merge [odb::Rect $x $y $x $y]
        }
    }
    return [expr {double([$box dx] + [$box dy]) / $::dbu}]
}

# mean clock arrival of the port registers against all registers, late at SS and early at FF
proc report_port_arrivals {when} {
    set sums {all_late 0.0 all_early 0.0 port_late 0.0 port_early 0.0}
    set counts {all 0 port 0}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
        set pin [get_pins [$inst getName]/CLK]
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        foreach kind [expr {[$inst getPlacementStatus] eq "FIRM" ? {all port} : {all}}] {
            dict set sums ${kind}_late [expr {[dict get $sums ${kind}_late] + $late}]
            dict set sums ${kind}_early [expr {[dict get $sums ${kind}_early] + $early}]
            dict incr counts $kind
        }
    }
    set all [dict get $counts all]
    set port [dict get $counts port]
    puts [format "port branches %s: port registers against the mean, %+.1f ps late (SS), %+.1f ps early (FF)" $when \
        [expr {[dict get $sums port_late] / $port - [dict get $sums all_late] / $all}] \
        [expr {[dict get $sums port_early] / $port - [dict get $sums all_early] / $all}]]
}
report_port_arrivals before

# measure the register sinks
set depth_sum 0
set length_sum 0.0
set sinks 0
set port_leaves {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set clock [$inst findITerm CLK]
    set depth [clock_depth $clock]
    incr depth_sum $depth
    set length_sum [expr {$length_sum + [leaf_length [$clock getNet]]}]
    incr sinks
    if {[$inst getPlacementStatus] eq "FIRM"} {
        dict lappend port_leaves [[$clock getNet] getName] $clock
    }
}
set mean_depth [expr {double($depth_sum) / $sinks}]
set mean_length [expr {$length_sum / $sinks}]
puts [format "port branches: %d register sinks, mean depth %.2f buffers, mean leaf length %.1f um" \
    $sinks $mean_depth $mean_length]

# deepen the shallow port leaves
set added 0
dict for {leaf clocks} $port_leaves {
    set net [$block findNet $leaf]
    set depth [clock_depth [lindex $clocks 0]]
    set length [leaf_length $net]
    if {$depth + 0.5 > $mean_depth} {
        puts [format "port branch %s: %d port registers, depth %d, leaf %.1f um, kept" $leaf [llength $clocks] $depth $length]
        continue
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach clock $clocks {
        lassign [$clock getAvgXY] ok x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $clocks] / $dbu}]
    set y [expr {$sum_y / [llength $clocks] / $dbu}]
    insert_buffer -load_pins [lmap clock $clocks {get_pins [[$clock getInst] getName]/CLK}] \
        -buffer_cell $port_branch_buffer -location [list $x $y] \
        -buffer_name port_branch_$added -net_name port_branch_$added
    puts [format "port branch %s: %d port registers, depth %d, leaf %.1f um, one buffer added at (%.1f, %.1f)" \
        $leaf [llength $clocks] $depth $length $x $y]
    incr added
}
puts "port branches: $added buffers added"
estimate_parasitics -placement
report_port_arrivals after
