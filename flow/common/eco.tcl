# Routed ECO

set block [ord::get_db_block]
set spef $build/5_1_eco.spef

# drop the router report of an earlier ECO, which the routed gate would read
file delete -force $reports/eco_drc.rpt
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# time on extracted wires
# Every corner reads the one extraction, because the kit has a single set of RC rules.
proc read_extraction {} {
    global platform spef corners
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# count the violations
# The test ports are constant in this mode, which hides their trees from the limit checks, so the limits
# are counted with them free, as sign-off counts them.
proc report_violations {label} {
    global test_ports
    set slacks [list [worst_slack -max] [worst_slack -min]]
    unset_case_analysis [get_ports $test_ports]
    set limits [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    set_case_analysis 0 [get_ports $test_ports]
    puts [format "%s: setup %.1f ps, hold %.1f ps, %d slew, %d capacitance and %d fanout violations" $label \
        {*}$slacks {*}$limits]
    return [concat $slacks $limits]
}

# count SLVT among the standard cells
proc slvt_share {} {
    global block
    set total 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
        incr total
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $slvt $total]
}

# worst setup and hold slack over a cell's pins
proc cell_slacks {cell} {
    set setup 1e6
    set hold 1e6
    foreach pin [get_pins -of_objects $cell] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value < $setup} {
            set setup $value
        }
        set value [get_property $pin slack_min]
        if {$value ne "" && $value < $hold} {
            set hold $value
        }
    }
    return [list $setup $hold]
}

# master, place and signal nets of a cell
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] $pins]
}

# read the constraints on extracted wires
# The port delays count from the register nearest the mean clock arrival, which is chosen when the SDC
# is read, so the extraction comes first, as in sign-off.
read_extraction
load_constraints 1
run_hook eco
lassign [report_violations "before the ECO"] setup hold slews caps fanouts

# give SLVT cells with slack back to LVT
# Repair takes SLVT wherever it gains, which puts the level over its SLVT share. The cells with the most
# slack go back to their LVT twins in batches, and a swap that leaves its cell under the margin is taken
# back. A twin has the same layout, so no wire changes. Clock cells keep their threshold.
lassign [slvt_share] slvt total
set excess [expr {$slvt - int($slvt_target * $total)}]
puts "SLVT: $slvt of $total cells ([format %.1f [expr {100.0 * $slvt / $total}]]%)"
set candidates {}
if {$excess > 0} {
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked} continue
        set cell [get_cells [$inst getName]]
        lassign [cell_slacks $cell] cell_setup cell_hold
        if {$cell_setup > $vt_swap_margin} {
            lappend candidates [list $cell $cell_setup [string range $master 0 end-2]L]
        }
    }
    set candidates [lsort -real -decreasing -index 1 $candidates]
}
while {$excess > 0 && [llength $candidates]} {
    set size [expr {$excess + $excess / 4 + 1}]
    set batch [lrange $candidates 0 [expr {$size - 1}]]
    set candidates [lrange $candidates $size end]
    foreach entry $batch {
        lassign $entry cell slack twin
        replace_cell $cell [lindex [get_lib_cells */$twin] 0]
    }
    set kept 0
    foreach entry $batch {
        lassign $entry cell slack twin
        lassign [cell_slacks $cell] cell_setup cell_hold
        if {$cell_setup < $vt_swap_margin || $cell_hold < $hold_margin} {
            replace_cell $cell [lindex [get_lib_cells */[string range $twin 0 end-1]SL] 0]
        } else {
            incr kept
        }
    }
    incr excess -$kept
    puts "SLVT: $kept of [llength $batch] cells swapped to LVT"
}
lassign [slvt_share] slvt total
puts "SLVT: $slvt of $total cells ([format %.1f [expr {100.0 * $slvt / $total}]]%)"
lassign [report_violations "after the threshold swaps"] setup hold slews caps fanouts

# repair what is left
# The edits are found by comparing each cell's master, place and nets with the routed database, and only
# the nets they touch lose their wires. Limit and hold repair take no SLVT, to keep the share. A round
# that leaves violations is followed by another, on the new extraction.
set round 0
set balance_pending [info exists balance_script]
set trim_pending [info exists trim_script]
while {($balance_pending || $trim_pending || $setup < 0 || $hold < 0 || $slews || $caps || $fanouts) && $round < $eco_rounds} {
    incr round
    set trim_round [expr {$trim_pending && $setup >= 0 && $hold >= 0 && !$slews && !$caps && !$fanouts}]
    set routed [dict create]
    foreach inst [$block getInsts] {
        dict set routed [$inst getName] [cell_state $inst]
    }

    remove_fillers
    global_route -start_incremental

    # balance the level's registers against the blocks' on the extracted wires
    # The estimates of placement and global routing put the top's deep tree too late by some 40 ps and
    # the short way to the clusters by some 20, so the balance waits for the extraction.
    if {$balance_pending} {
        source $balance_script
        set balance_pending 0
    }

    # give back surplus hold pads once timing is clean, in a round of its own
    # The trim reads the slack of the extracted wires, which the repairs below would leave stale.
    if {$trim_round} {
        source $trim_script
        set trim_pending 0
    } else {
        # repair the limits first, on the test ports' trees too
        set barred [get_lib_cells -quiet -filter "dont_use == 1" */*_ASAP7_75t_SL]
        set_dont_use *_ASAP7_75t_SL
        unset_case_analysis [get_ports $test_ports]
        repair_design
        set_case_analysis 0 [get_ports $test_ports]
        unset_dont_use *_ASAP7_75t_SL
        set_dont_use $barred

        # take the hold buffers off input paths that miss setup
        # Hold repair before routing pads the input paths against the reference register of its own session,
        # and some come out well over the hold margin while their setup fails. Those paths lose their hold
        # buffers here, and the hold repair below pads them again on extracted wires.
        set surplus {}
        foreach port [get_ports -filter "direction == input"] {
            set port_setup [get_property $port slack_max]
            set port_hold [get_property $port slack_min]
            if {$port_setup eq "" || $port_hold eq "" || $port_setup >= $setup_margin || $port_hold < $hold_margin + 2.0} continue
            set net [[$block findBTerm [get_full_name $port]] getNet]
            while {$net ne "NULL"} {
                set loads {}
                foreach iterm [$net getITerms] {
                    if {![$iterm isOutputSignal]} {
                        lappend loads $iterm
                    }
                }
                if {[llength $loads] != 1} break
                set inst [[lindex $loads 0] getInst]
                if {![string match BUF* [[$inst getMaster] getName]]} break
                if {[string match hold* [$inst getName]]} {
                    lappend surplus [$inst getName]
                }
                set net [[$inst findITerm Y] getNet]
            }
        }
        if {[llength $surplus]} {
            puts "ECO round $round: [llength $surplus] hold buffers taken off input paths that miss setup"
            remove_buffers [get_cells $surplus]
        }

        repair_timing -setup -setup_margin $setup_margin
        repair_hold $hold_margin
        detailed_placement

    }

    # free the wires of the touched nets
    set touched {}
    foreach inst [$block getInsts] {
        set now [cell_state $inst]
        set name [$inst getName]
        if {![dict exists $routed $name] || [dict get $routed $name] ne $now} {
            foreach {pin net} [lindex $now 2] {
                dict set touched $net 1
            }
            if {[dict exists $routed $name]} {
                foreach {pin net} [lindex [dict get $routed $name] 2] {
                    dict set touched $net 1
                }
            }
        }
        dict unset routed $name
    }
    dict for {name old} $routed {
        foreach {pin net} [lindex $old 2] {
            dict set touched $net 1
        }
    }
    set freed 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr freed
        }
    }
    puts "ECO round $round: [dict size $touched] nets touched, $freed wires freed"
    global_route -end_incremental

    # route the touched nets and fill again
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
    set fillers {}
    foreach vt {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
    read_extraction
    lassign [report_violations "after ECO round $round"] setup hold slews caps fanouts
    report_checks -path_delay max -group_path_count 5 -format end -digits 1
}
if {$round == 0} {
    puts "ECO: no timing or limit violation left to repair"
}

save_stage 5_1_eco
report_stage 5_1_eco
