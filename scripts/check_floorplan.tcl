# Floorplan and scan check

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set stage [expr {[file exists $build/5_route.def] ? "5_route" : "3_place"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $build/$stage.def
puts "check $level at $stage"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc judge {ok text} {
    puts "[expr {$ok ? "pass" : "FAIL"}]: $text"
    if {!$ok} {
        incr ::failures
    }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# utilization: cells, taps and macros over the core, outside the clusters at the top
# The database takes the core from the rows, which at the top stop short of the PLL area, so the top counts
# the die instead.
set used 0.0
set base [expr {$level eq "mud_cluster" ? $core : $die}]
set core_area [expr {[um [$base dx]] * [um [$base dy]]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master getName] eq "mud_cluster"} {
        set core_area [expr {$core_area - $area}]
        continue
    }
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + $area}]
}
set utilization [expr {$used / $core_area}]
if {$level eq "mud_cluster"} {
    judge [expr {$utilization <= 0.75}] [format "utilization %.1f%% (63%% at the floorplan, at most 75%% placed)" [expr {100 * $utilization}]]
} else {
    judge [expr {$utilization <= 0.75}] [format "utilization %.1f%% of the spine and channels (at most 75%%)" [expr {100 * $utilization}]]
}

# pin sides
proc pin_side {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set wrong {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side [pin_side $bterm]
    if {$level eq "mud_cluster"} {
        set expected east
    } else {
        switch -glob $name {
            s_axis_* { set expected south }
            m_axis_* { set expected east }
            clk_core - rst_core_n { set expected north }
            default { set expected west }
        }
    }
    if {$side ne $expected} {
        lappend wrong "$name $side"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {M4 M5}} {
                lappend wrong "$name on $layer"
            }
        }
    }
}
judge [expr {[llength $wrong] == 0}] "signal pins on their edges and on M4 or M5 ([llength $wrong] wrong: [lrange $wrong 0 4])"

# macro orientation
set faults {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    set orient [$inst getOrient]
    set box [$inst getBBox]
    switch $master {
        fakeram_256x128 {
            if {abs([$box yMin] - [$core yMin]) > 0.27 * $dbu} { lappend faults "[$inst getName] off the south edge" }
            if {$orient ni {R0 MY}} { lappend faults "[$inst getName] $orient" }
        }
        fakeregfile_64x64 {
            if {abs([$box yMax] - [$core yMax]) > 0.27 * $dbu} { lappend faults "[$inst getName] off the north edge" }
            if {$orient ni {R0 MY}} { lappend faults "[$inst getName] $orient" }
        }
        mud_cluster {
            set west [expr {[$box xMin] == [$die xMin]}]
            if {$west && $orient ne "R0" || !$west && $orient ne "MY"} { lappend faults "[$inst getName] $orient" }
        }
        default {
            if {$orient ni {R0 MY}} { lappend faults "[$inst getName] $orient" }
        }
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "[$inst getName] outside the die"
    }
}
# Place_macro puts a macro on the routing tracks, up to a row from where it was asked.
# Each mirrored pin edge must face the pin edge of its neighbour across a free channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni {fakeram_256x128 fakeregfile_64x64 fakeram_256x64}} continue
    if {[$inst getOrient] ne "MY"} continue
    set box [$inst getBBox]
    set facing ""
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax] &&
            [$other_box xMin] - [$box xMax] <= 12 * $dbu} {
            set facing [$other getName]
        }
    }
    set gap_free 1
    foreach other [$block getInsts] {
        if {$facing eq "" || [$other getMaster] eq [$inst getMaster]} continue
        set other_box [$other getBBox]
        if {[$other_box xMin] >= [$box xMax] && [$other_box xMax] <= [[[$block findInst $facing] getBBox] xMin] &&
            [$other_box yMin] >= [$box yMin] && [$other_box yMax] <= [$box yMax]} {
            set gap_free 0
        }
    }
    if {$facing ne "" && !$gap_free} {
        lappend faults "cells in the pin channel of [$inst getName] and $facing"
    }
}
judge [expr {[llength $faults] == 0}] "macros placed and oriented ([llength $faults] faults: [lrange $faults 0 4])"

# channels between macros and blocks
# A channel is the gap across which a macro or block edge faces another, or faces the core edge, when
# it is narrower than the core that way. Each is cut where the facing object changes. Gaps under a
# row height and slivers under 2 um long come from edges that place_macro moved onto a row or track,
# and are left out.
set bound [expr {$level eq "mud_cluster" ? $core : $die}]
set objects {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend objects [list [string map {\\ ""} [$inst getName]] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_height [expr {round(0.27 * $dbu)}]

# find the gaps along x, each as {from to x1 y1 x2 y2}
proc gaps_along_x {objects x1 y1 x2 y2} {
    set gaps {}
    foreach source [concat [list [list "core edge" $x1 $y1 $x1 $y2]] $objects] {
        lassign $source name left bottom right top
        set open [list [list [expr {max($bottom, $y1)}] [expr {min($top, $y2)}]]]
        set facing {}
        foreach other $objects {
            lassign $other other_name other_left other_bottom other_right other_top
            if {$other_left >= $right && $other_bottom < $top && $other_top > $bottom} {
                lappend facing $other
            }
        }
        foreach other [concat [lsort -integer -index 1 $facing] [list [list "core edge" $x2 $y1 $x2 $y2]]] {
            lassign $other other_name other_left other_bottom other_right other_top
            set still {}
            foreach span $open {
                lassign $span low high
                if {$high <= $other_bottom || $low >= $other_top} {
                    lappend still $span
                    continue
                }
                lappend gaps [list $name $other_name $right [expr {max($low, $other_bottom)}] $other_left [expr {min($high, $other_top)}]]
                if {$low < $other_bottom} { lappend still [list $low $other_bottom] }
                if {$high > $other_top} { lappend still [list $other_top $high] }
            }
            set open $still
        }
    }
    return $gaps
}

# gather the channels of both directions, the ones along y found on swapped coordinates
set channels {}
foreach gap [gaps_along_x $objects [$bound xMin] [$bound yMin] [$bound xMax] [$bound yMax]] {
    lassign $gap from to x1 y1 x2 y2
    if {$x2 - $x1 >= $row_height && $x2 - $x1 < [$bound dx] && $y2 - $y1 >= 2 * $dbu} {
        lappend channels [list $from $to $x1 $y1 $x2 $y2 [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
}
set swapped [lmap object $objects { lassign $object name x1 y1 x2 y2; list $name $y1 $x1 $y2 $x2 }]
foreach gap [gaps_along_x $swapped [$bound yMin] [$bound xMin] [$bound yMax] [$bound xMax]] {
    lassign $gap from to y1 x1 y2 x2
    if {$y2 - $y1 >= $row_height && $y2 - $y1 < [$bound dy] && $x2 - $x1 >= 2 * $dbu} {
        lappend channels [list $from $to $x1 $y1 $x2 $y2 [expr {$y2 - $y1}] [expr {$x2 - $x1}]]
    }
}

# count the rows and the placed cells of each channel
# Taps, fill and decap stand in every row, so they do not count as cells that the channel holds.
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set centers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    lappend centers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set wide_empty {}
set wide_bare {}
set narrow_rows {}
set widest_bare 0.0
foreach channel $channels {
    lassign $channel from to x1 y1 x2 y2 width length
    set row_count 0
    # A row counts when it overlaps the channel by half a row height or more both ways.
    foreach row $rows {
        lassign $row row_x1 row_y1 row_x2 row_y2
        if {min($row_x2, $x2) - max($row_x1, $x1) >= $row_height / 2 && min($row_y2, $y2) - max($row_y1, $y1) >= $row_height / 2} {
            incr row_count
        }
    }
    set cell_count 0
    foreach {x y} $centers {
        if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            incr cell_count
        }
    }
    set label [format "%s to %s, %.2f um wide, %.2f um long" $from $to [um $width] [um $length]]
    puts "channel $label: $row_count rows, $cell_count cells"
    if {$width > 12 * $dbu && $cell_count == 0} {
        lappend wide_empty $label
    }
    if {$row_count == 0} {
        set widest_bare [expr {max($widest_bare, [um $width])}]
        if {$width > 12 * $dbu} {
            lappend wide_bare $label
        }
    } elseif {$width < 14 * $dbu} {
        lappend narrow_rows "$label, $row_count rows"
    }
}
judge [expr {[llength $channels] > 0 && [llength $wide_empty] == 0}] \
    "[llength $channels] channels, every one over 12 um holds placed cells ([llength $wide_empty] empty: [lrange $wide_empty 0 2])"
judge [expr {[llength $channels] > 0 && [llength $wide_bare] == 0}] \
    [format "channels without rows at most 12 um (widest %.2f um; %d wider: %s)" $widest_bare [llength $wide_bare] [lrange $wide_bare 0 2]]
judge [expr {[llength $channels] > 0 && [llength $narrow_rows] == 0}] \
    "channels with rows at least 14 um wide ([llength $narrow_rows] narrower: [lrange $narrow_rows 0 2])"

# taps in every row segment
# A segment that cut_rows leaves beside a macro may get no tap of the checkerboard, so its end caps,
# which are the kit's tap cell too, count as its taps.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
}
set untapped {}
foreach row $rows {
    lassign $row row_x1 row_y1 row_x2 row_y2
    set tapped 0
    if {[dict exists $taps $row_y1]} {
        foreach x [dict get $taps $row_y1] {
            if {$x >= $row_x1 && $x < $row_x2} {
                set tapped 1
                break
            }
        }
    }
    if {!$tapped} {
        lappend untapped [format "%.3f-%.3f at y %.3f" [um $row_x1] [um $row_x2] [um $row_y1]]
    }
}
judge [expr {[llength $rows] > 0 && [llength $untapped] == 0}] \
    "[llength $rows] row segments, each with a tap ([llength $untapped] without: [lrange $untapped 0 2])"

# PLL keep-out at the top
if {$level eq "mud_top"} {
    set x1 [expr {round(($die_width / 2 - 40.0) * $dbu)}]
    set x2 [expr {round(($die_width / 2 + 40.0) * $dbu)}]
    set y1 [expr {round(($die_height - 60.0) * $dbu)}]
    set inside {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1} {
            lappend inside [$inst getName]
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1} {
                    lappend inside "[$net getName] strap"
                    break
                }
            }
        }
    }
    set bumps 0
    set file [open $build/bumps.txt]
    foreach line [split [read $file] \n] {
        if {[llength $line] < 4} continue
        lassign $line net x y size
        incr bumps
        if {($x + $size / 2) * $dbu > $x1 && ($x - $size / 2) * $dbu < $x2 && ($y + $size / 2) * $dbu > $y1} {
            lappend inside "bump at $x $y"
        }
    }
    close $file
    judge [expr {[llength $inside] == 0}] "PLL keep-out free of cells, straps and bumps ([llength $inside] inside: [lrange $inside 0 4]; $bumps bumps)"
}

# supply layers
set layers {}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
set top_supply [expr {$level eq "mud_cluster" ? "M6" : "M9"}]
set above {}
foreach layer [dict keys $layers] {
    if {[[[ord::get_db] getTech] findLayer $layer] ne "NULL" &&
        [[[[ord::get_db] getTech] findLayer $layer] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_supply] getRoutingLevel]} {
        lappend above $layer
    }
}
judge [expr {[llength $above] == 0}] "supply on [lsort [dict keys $layers]], none above $top_supply"

# signal routing layers, once routed
set top_signal [expr {$level eq "mud_cluster" ? 6 : 7}]
if {$stage eq "5_route"} {
    set high {}
    set section ""
    set file [open $build/$stage.def]
    while {[gets $file line] >= 0} {
        if {[regexp {^(SPECIALNETS|NETS|END) } $line -> word]} {
            set section $word
        }
        if {$section ne "NETS"} continue
        if {[regexp {^\s*- (\S+)} $line -> net]} {
            set current $net
        }
        foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) M(\d)} $line] {
            if {$layer > $top_signal} {
                dict set high $current 1
            }
        }
    }
    close $file
    judge [expr {[dict size $high] == 0}] "signal wires up to M$top_signal ([dict size $high] nets above: [lrange [dict keys $high] 0 4])"
} else {
    puts "note: signal layers are judged once the level is routed"
}

# spare groups
# Every group is whole and fixed, and every row point lies within 30 um of a group's centre. Rows are
# sampled every 1 um along and every fourth row across. The DEF carries no dont_touch, so the flow's log
# shows that instead.
set spare_members {}
foreach inst [$block getInsts] {
    if {[regexp {^(spare_g[0-9]+)_} [$inst getName] match group]} {
        dict lappend spare_members $group $inst
    }
}
set spare_centres {}
set spare_faults {}
dict for {group members} $spare_members {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend spare_faults "[$inst getName] not fixed"
        }
    }
    if {[llength $members] != 22} {
        lappend spare_faults "$group has [llength $members] cells"
    }
    lappend spare_centres [list [um [expr {$sum_x / [llength $members]}]] [um [expr {$sum_y / [llength $members]}]]]
}
set farthest 0.0
set farthest_at {}
set row_index 0
foreach row [$block getRows] {
    if {[incr row_index] % 4} continue
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 1.0}]} {
        set nearest 1e30
        foreach centre $spare_centres {
            set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [format "(%.1f, %.1f)" $x $y]
        }
    }
}
judge [expr {[llength $spare_centres] > 0 && [llength $spare_faults] == 0}] \
    "[llength $spare_centres] spare groups whole and fixed ([llength $spare_faults] faults: [lrange $spare_faults 0 4])"
judge [expr {[llength $spare_centres] > 0 && $farthest <= 30.0}] \
    [format "every row point within 30 um of a spare group (farthest %.1f um, at %s)" $farthest $farthest_at]

# scan chains
# Each chain runs from its scan_in port through SI and QN to its scan_out port.
set chains [expr {$level eq "mud_cluster" ? {0 1 2 3 4 5 6 7} : {32 33 34 35 36 37}}]
# find what a net shifts into, through buffers and inverters that repair put on the chain
proc shifts_into {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 16 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $port] >= 0} {
                return port
            }
            foreach iterm [$net getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} {
                    return [$iterm getInst]
                }
                if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} {
                        lappend further $output
                    }
                }
            }
        }
        set nets $further
    }
    return ""
}

set on_chain 0
set broken {}
foreach k $chains {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set next [expr {$net eq "NULL" ? "" : [shifts_into $net "scan_out\[$k\]"]}]
    while {$next ne "" && $next ne "port" && $length < 100000} {
        incr length
        set net [[$next findITerm QN] getNet]
        set next [expr {$net eq "NULL" ? "" : [shifts_into $net "scan_out\[$k\]"]}]
    }
    if {$next ne "port" || $length == 0} {
        lappend broken "chain $k"
    }
    incr on_chain $length
    puts "chain $k: $length flops"
}
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        if {[string match spare_* [$inst getName]]} {
            incr spare_flops
        } else {
            incr scan_flops
        }
    }
}
judge [expr {[llength $broken] == 0 && $on_chain == $scan_flops}] \
    "[llength $chains] chains hold $on_chain of $scan_flops scan flops ([llength $broken] broken: $broken)"

# spare flops off the chains, by the count that the list of unscanned flops gives
set spare_listed -1
set listing [open scripts/unscanned_flops.txt]
foreach line [split [read $listing] "\n"] {
    if {[llength $line] >= 3 && [lindex $line 0] eq $level && [lindex $line 1] eq "spare_*"} {
        set spare_listed [lindex $line 2]
    }
}
close $listing
judge [expr {$spare_flops == $spare_listed}] "$spare_flops spare flops off the chains ($spare_listed listed)"

if {$failures} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
