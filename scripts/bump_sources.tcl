# Bump feed points for sign-off

set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set bump_file [expr {[info exists ::env(BUMP_FILE)] ? $::env(BUMP_FILE) : "$build/bumps.txt"}]
set out_file [expr {[info exists ::env(SOURCES_FILE)] ? $::env(SOURCES_FILE) : "signoff/mud_top.sources.toml"}]
set pitch 50.0
set failures 0
proc fail {text} {
    puts "FAIL: $text"
    incr ::failures
}

# read the floorplan
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(FLOW_MACRO_LEFS) {
    read_lef $lef
}
read_def $build/2_floorplan.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [um [$die xMax]] [um [$die yMax]]]

# find the PLL keep-out from its M9 obstruction
set keepout {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M9"} {
        lappend keepout [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
}
if {[llength $keepout] != 1} {
    error "expected one M9 obstruction for the PLL keep-out, found [llength $keepout]"
}
lassign [lindex $keepout 0] keep_x1 keep_y1 keep_x2 keep_y2
puts [format "keep-out %.3f %.3f to %.3f %.3f (%.1f x %.1f um)" $keep_x1 $keep_y1 $keep_x2 $keep_y2 \
    [expr {$keep_x2 - $keep_x1}] [expr {$keep_y2 - $keep_y1}]]

# collect the M9 straps of each rail
set straps {VDD {} VSS {}}
foreach net {VDD VSS} {
    set found [$block findNet $net]
    if {$found eq "NULL"} {
        error "no net $net in the floorplan"
    }
    foreach swire [$found getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            dict lappend straps $net [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    puts "$net: [llength [dict get $straps $net]] M9 straps"
    if {![llength [dict get $straps $net]]} {
        fail "$net has no M9 strap"
    }
}

# read the bump list
set bumps {}
set file [open $bump_file]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS} || ![string is double [lindex $line 1]] ||
        ![string is double [lindex $line 2]] || ![string is double [lindex $line 3]]} {
        error "unreadable line in $bump_file: $line"
    }
    lappend bumps $line
}
close $file
if {![llength $bumps]} {
    error "$bump_file lists no bump"
}

# check the array: pitch, alternating rails, and every site outside the keep-out taken
set x0 [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 1}]]
set y0 [tcl::mathfunc::min {*}[lmap bump $bumps {lindex $bump 2}]]
set sites {}
foreach bump $bumps {
    lassign $bump net x y size
    set column [expr {round(($x - $x0) / $pitch)}]
    set row [expr {round(($y - $y0) / $pitch)}]
    if {abs($x - $x0 - $column * $pitch) > 0.001 || abs($y - $y0 - $row * $pitch) > 0.001} {
        fail [format "%s bump at %.3f %.3f is off the %g um array" $net $x $y $pitch]
    }
    dict set sites $column,$row $net
    set half [expr {$size / 2.0}]
    if {$x + $half > $keep_x1 && $x - $half < $keep_x2 && $y + $half > $keep_y1 && $y - $half < $keep_y2} {
        fail [format "%s bump at %.3f %.3f lies in the PLL keep-out" $net $x $y]
    }
    if {$x - $half < [um [$die xMin]] || $x + $half > [um [$die xMax]] ||
        $y - $half < [um [$die yMin]] || $y + $half > [um [$die yMax]]} {
        fail [format "%s bump at %.3f %.3f reaches outside the die" $net $x $y]
    }
}
lassign [lindex $bumps 0] first_net first_x first_y
set first_parity [expr {(round(($first_x - $x0) / $pitch) + round(($first_y - $y0) / $pitch)) % 2}]
set columns [expr {int(([um [$die xMax]] - 2 * $x0) / $pitch + 0.5) + 1}]
set rows [expr {int(([um [$die yMax]] - 2 * $y0) / $pitch + 0.5) + 1}]
set removed 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set expected [expr {($column + $row) % 2 == $first_parity ? $first_net : ($first_net eq "VDD" ? "VSS" : "VDD")}]
        if {[dict exists $sites $column,$row]} {
            if {[dict get $sites $column,$row] ne $expected} {
                fail "bump at column $column, row $row is [dict get $sites $column,$row], not $expected"
            }
            continue
        }
        set x [expr {$x0 + $column * $pitch}]
        set y [expr {$y0 + $row * $pitch}]
        set half [expr {$size / 2.0}]
        if {$x + $half > $keep_x1 && $x - $half < $keep_x2 && $y + $half > $keep_y1 && $y - $half < $keep_y2} {
            incr removed
        } else {
            fail [format "no bump at %.3f %.3f, which is outside the keep-out" $x $y]
        }
    }
}
puts "bumps: [llength $bumps] of a $columns x $rows array, $removed removed for the keep-out"

# place points on the straps under each bump
# Three points along each strap that crosses the pad spread its current as the pad does.
set points {VDD {} VSS {}}
foreach bump $bumps {
    lassign $bump net x y size
    set half [expr {$size / 2.0}]
    set count 0
    foreach strap [dict get $straps $net] {
        lassign $strap x1 y1 x2 y2
        set strap_x [expr {($x1 + $x2) / 2}]
        if {$strap_x <= $x - $half || $strap_x >= $x + $half} continue
        foreach offset [list [expr {-$half / 2}] 0.0 [expr {$half / 2}]] {
            set point_y [expr {$y + $offset}]
            if {$point_y < $y1 || $point_y > $y2} continue
            if {$point_y < $keep_y2 && $point_y > $keep_y1 && $strap_x > $keep_x1 && $strap_x < $keep_x2} {
                fail [format "%s point %.3f %.3f lies in the PLL keep-out" $net $strap_x $point_y]
            }
            dict lappend points $net [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            incr count
        }
    }
    if {!$count} {
        fail [format "%s bump at %.3f %.3f has no %s strap on M9 under its footprint" $net $x $y $net]
    }
}

# write the sources
if {$failures} {
    puts "bump sources: $failures failures, $out_file not written"
    exit 1
}
set out [open $out_file w]
puts $out "# Top level feed points, written by scripts/bump_sources.tcl from the top floorplan"
puts $out ""
puts $out "\[power\]"
foreach net {VDD VSS} {
    puts $out "sources.$net = \["
    puts $out "    [join [dict get $points $net] ",\n    "]"
    puts $out "\]"
}
close $out
puts "bump sources: [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS points in $out_file"
