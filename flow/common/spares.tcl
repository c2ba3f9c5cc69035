# Spare cell groups

# A group holds what a small metal-only fix needs. The flops hang on the ungated clk_core tree with D, SI
# and SE tied low, so that a fix uses them without a clock edit. Every other input is tied through the
# group's own tie cells and every output is left open. Settings: spare_pitch and spare_reach (um), and
# spare_clock, the clock port whose root net the flops join.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# group contents: name, master, tie of each input
set spare_cells {
    flop0  SDFHx1_ASAP7_75t_R    {D lo0 SI lo0 SE lo0}
    flop1  SDFHx1_ASAP7_75t_R    {D lo0 SI lo0 SE lo0}
    flop2  SDFHx1_ASAP7_75t_R    {D lo0 SI lo0 SE lo0}
    flop3  SDFHx1_ASAP7_75t_R    {D lo0 SI lo0 SE lo0}
    nand2  NAND2x1_ASAP7_75t_R   {A hi B hi}
    nor2   NOR2x1_ASAP7_75t_R    {A hi B hi}
    and2   AND2x2_ASAP7_75t_R    {A lo1 B lo1}
    or2    OR2x2_ASAP7_75t_R     {A lo1 B lo1}
    xor2   XOR2x1_ASAP7_75t_R    {A lo1 B lo1}
    inv0   INVx1_ASAP7_75t_R     {A hi}
    inv1   INVx1_ASAP7_75t_R     {A hi}
    aoi21  AOI21x1_ASAP7_75t_R   {A1 hi A2 hi B hi}
    oai21  OAI21x1_ASAP7_75t_R   {A1 hi A2 hi B hi}
    buf0   BUFx2_ASAP7_75t_R     {A lo1}
    buf1   BUFx2_ASAP7_75t_R     {A lo1}
    delay0 HB1xp67_ASAP7_75t_R   {A lo1}
    delay1 HB2xp67_ASAP7_75t_R   {A lo1}
    delay2 HB4xp67_ASAP7_75t_R   {A lo1}
    gate   ICGx1_ASAP7_75t_R     {CLK lo1 ENA lo1 SE lo1}
}
set spare_ties {
    hi   TIEHIx1_ASAP7_75t_R  H
    lo0  TIELOx1_ASAP7_75t_R  L
    lo1  TIELOx1_ASAP7_75t_R  L
}

# collect the standard-cell rows
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# nearest point of the rows to a point, with its distance
proc nearest_row_point {rows x y} {
    set best {}
    set best_distance 1e30
    foreach row $rows {
        lassign $row x1 y1 x2 y2
        set px [expr {min(max($x, $x1), $x2)}]
        set py [expr {min(max($y, $y1), $y2)}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [list $px $py]
        }
    }
    return [list {*}$best $best_distance]
}

# lay the regular grid over the core
# A grid point that falls on a macro moves to the nearest row point, if that lies within half a pitch.
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set columns [expr {int(ceil(($core_x2 - $core_x1) / $spare_pitch))}]
set lines [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch))}]
set step_x [expr {($core_x2 - $core_x1) / $columns}]
set step_y [expr {($core_y2 - $core_y1) / $lines}]
set points {}
for {set j 0} {$j < $lines} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {$core_x1 + ($i + 0.5) * $step_x}]
        set y [expr {$core_y1 + ($j + 0.5) * $step_y}]
        lassign [nearest_row_point $rows $x $y] px py distance
        if {$distance <= 0.5 * min($step_x, $step_y)} {
            lappend points [list $px $py]
        }
    }
}
set grid_points [llength $points]

# add a group wherever a row point is still out of reach
# Rows are sampled every 2 um along and every eighth row across; the farthest sample gets the next group.
set samples {}
set row_index 0
foreach row $rows {
    lassign $row x1 y1 x2 y2
    if {$row_index % 8 == 0} {
        for {set x $x1} {$x <= $x2} {set x [expr {$x + 2.0}]} {
            lappend samples [list $x [expr {($y1 + $y2) / 2}]]
        }
        lappend samples [list $x2 [expr {($y1 + $y2) / 2}]]
    }
    incr row_index
}
while 1 {
    set farthest {}
    set farthest_distance 0.0
    foreach sample $samples {
        lassign $sample sx sy
        set nearest 1e30
        foreach point $points {
            set nearest [expr {min($nearest, hypot([lindex $point 0] - $sx, [lindex $point 1] - $sy))}]
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest $sample
        }
    }
    if {$farthest_distance <= $spare_reach} break
    lappend points $farthest
}
puts [format "spare groups: %d on the %.1f x %.1f um grid, %d added for reach, farthest row point %.1f um" \
    $grid_points $step_x $step_y [expr {[llength $points] - $grid_points}] $farthest_distance]

# create and tie each group
# The cells start packed around the group's point; detailed placement legalizes them.
set clock_net [[$block findBTerm $spare_clock] getNet]
set spare_insts {}
set group 0
foreach point $points {
    lassign $point px py
    set prefix [format "spare_g%02d" $group]
    set tie_nets {}
    set members {}
    foreach {tie master pin} $spare_ties {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_tie$tie"]
        set net [odb::dbNet_create $block "${prefix}_tie$tie"]
        [$inst findITerm $pin] connect $net
        dict set tie_nets $tie $net
        lappend members $inst
    }
    foreach {name master ties} $spare_cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$name"]
        foreach {pin tie} $ties {
            [$inst findITerm $pin] connect [dict get $tie_nets $tie]
        }
        if {[string match SDFH* $master]} {
            [$inst findITerm CLK] connect $clock_net
        }
        lappend members $inst
    }
    set x [expr {$px - 3.0}]
    set y $py
    foreach inst $members {
        set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        if {$x + $width > $px + 3.0} {
            set x [expr {$px - 3.0}]
            set y [expr {$y + 0.27}]
        }
        set cx [expr {min(max($x, $core_x1), $core_x2 - $width)}]
        set cy [expr {min(max($y, $core_y1), $core_y2 - 0.27)}]
        $inst setLocation [expr {round($cx * $dbu)}] [expr {round($cy * $dbu)}]
        $inst setPlacementStatus PLACED
        set x [expr {$x + $width}]
    }
    lappend spare_insts {*}$members
    incr group
}

# keep repair off the gates, buffers and ties
# The flops stay free, because the tree builder refuses a dont_touch sink.
foreach inst $spare_insts {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_g*_tie* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
puts "spare cells: [llength $spare_insts] in $group groups"
