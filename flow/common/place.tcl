# Placement

# place the cells, then the pins beside them
global_placement -skip_io -density $place_density
source $pin_script
global_placement -timing_driven -routability_driven -density $place_density

# move the port registers to their pins
# Port paths keep only 30% of the period inside, of which the tree's derates and the hold buffers take
# most once the clock is built, so each register stands at its pin and stays there, with any buffer that
# timing-driven placement put between them. Clock, scan and test ports are left out, as are ports that
# reach more than a register.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_registers {}
if {$edge_registers} {
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [string match {scan_*} [$bterm getName]] || [$bterm getName] in $edge_skip_ports} continue
        set chain {}
        set register ""
        for {set depth 0} {$depth < 4 && $register eq ""} {incr depth} {
            set loads {}
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[$bterm getIoType] eq "INPUT"} {
                if {[llength $loads] != 1} break
                set iterm [lindex $loads 0]
                set inst [$iterm getInst]
                set next [$inst findITerm Y]
            } else {
                # an output leaves a register's QN through an inverter, and perhaps buffers
                set iterm [$net getFirstOutput]
                if {$iterm eq "NULL" || [llength $loads] != min($depth, 1)} break
                set inst [$iterm getInst]
                set next [$inst findITerm A]
            }
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                if {[[$iterm getMTerm] getName] in {D QN}} {
                    set register $inst
                }
                break
            }
            if {![regexp {^(BUF|INV)} $master] || $next eq "NULL" || [$next getNet] eq "NULL"} break
            lappend chain $inst
            set net [$next getNet]
        }
        if {$register eq ""} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach inst [concat $chain [list $register]] {
            set master [$inst getMaster]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
            set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
            $inst setLocation $x $y
            lappend port_registers $inst
        }
    }
    puts "port registers moved to their pins, with their buffers: [llength $port_registers] cells"
}

# stitch the scan chains by location
source flow/scan/stitch.tcl

# buffer the ports
# Sign-off wants a buffer at every port that switches. buffer_ports leaves out the test ports, which are
# constant in this mode, so each gets its first buffer by hand, and limit repair sees their trees only
# while they are free.
buffer_ports
foreach port $test_ports {
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# repair and legalize
estimate_parasitics -placement
unset_case_analysis [get_ports $test_ports]
repair_design
set_case_analysis 0 [get_ports $test_ports]

# add the spare groups and fix them in place
source flow/common/spares.tcl
detailed_placement
foreach inst $port_registers {
    $inst setPlacementStatus FIRM
}
foreach inst $spare_insts {
    $inst setPlacementStatus FIRM
}
repair_timing -setup
detailed_placement
improve_placement
check_placement

report_stage 3_place
save_stage 3_place
