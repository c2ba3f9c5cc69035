# Final stage

source flow/common/setup.tcl
load_design $::env(FLOW_FINAL_FROM)

# check the routed database
global_connect
check_placement
set unplaced [llength [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {$inst isPlaced}] 1]]
if {$unplaced > 0} {
    error "final: $unplaced instances are not placed"
}

# give each net a name that no instance has
# Netlist readers keep cells and nets in one namespace, and a spare group's tie nets are named after
# their tie cells.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "final: $renamed nets renamed apart from the instances of their names"

# write the database and the netlist
save_stage 6_final
write_verilog $build/6_final.v

# time on extracted wires
# The port reference registers depend on the wires when the SDC is read, so the extraction comes first,
# as in sign-off. Every corner reads the one extraction, because the kit has a single set of RC rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
    read_spef -corner $corner $build/6_final.spef
}
load_constraints 1
report_stage 6_final
