# Hold pad trim on input ports

# Hold repair pads an input path in whole buffers against estimated wires, and on the extracted wires many
# input ports keep more hold slack at FF than the margin asks while their setup at SS is short. Such a
# path first takes LVT twins for its pads, from the register end, which lose more delay at SS than at FF
# and keep the layout, and then gives back whole pads. Each step must leave the hold slack at FF over the
# margin plus a guard for the difference between this extraction and sign-off's. Settings:
# trim_setup_target, trim_hold_guard, and hold_margin.
set trimmed {}
set swapped 0
foreach port [get_ports -filter "direction == input"] {
    set port_setup [get_property $port slack_max]
    set port_hold [get_property $port slack_min]
    if {$port_setup eq "" || $port_hold eq "" || $port_setup >= $trim_setup_target} continue

    # collect the pads between the port and its register
    set net [[$block findBTerm [get_full_name $port]] getNet]
    set pads {}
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
            lappend pads $inst
        }
        set net [[$inst findITerm Y] getNet]
    }

    # swap pads to LVT while the hold slack allows, timed on the unchanged wires
    foreach inst [lreverse $pads] {
        if {[get_property $port slack_max] >= $trim_setup_target} break
        set master [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_R $master]} continue
        set cell [get_cells [$inst getName]]
        replace_cell $cell [lindex [get_lib_cells */[string range $master 0 end-1]L] 0]
        if {[get_property $port slack_min] < $hold_margin + $trim_hold_guard} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
        } else {
            incr swapped
        }
    }

    # give back pads from the register end while the hold slack allows
    set hold [get_property $port slack_min]
    set setup [get_property $port slack_max]
    foreach inst [lreverse $pads] {
        set input [get_pins [$inst getName]/A]
        set output [get_pins [$inst getName]/Y]
        set fast [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
        set slow [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
        if {$setup >= $trim_setup_target || $hold - $fast < $hold_margin + $trim_hold_guard} break
        lappend trimmed [$inst getName]
        set hold [expr {$hold - $fast}]
        set setup [expr {$setup + $slow}]
    }
}
if {[llength $trimmed]} {
    remove_buffers [get_cells $trimmed]
}
puts "hold pad trim: $swapped pads swapped to LVT and [llength $trimmed] taken off, on input paths under $trim_setup_target ps of setup"
