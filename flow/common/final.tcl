# Final stage

source flow/common/setup.tcl
load_design $::env(FLOW_FINAL_FROM)
load_constraints 1

# check the routed database
global_connect
check_placement
set unplaced [llength [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {$inst isPlaced}] 1]]
if {$unplaced > 0} {
    error "final: $unplaced instances are not placed"
}

# write the database and the netlist
save_stage 6_final
write_verilog $build/6_final.v

# report on extracted wires
# Timing sees an extraction only once it is read back from SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
report_stage 6_final
