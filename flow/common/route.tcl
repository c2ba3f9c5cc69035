# Routing

set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# route globally and repair on its wires
global_route -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_hold $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_incremental.rpt

# route in detail and fill
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
# Each threshold's implant takes fill of its own kind.
set fillers {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

# save before extraction, which drops the router's patches
save_stage 5_route

# time on extracted wires
# Each corner reads the one extraction, because the kit has a single set of RC rules.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner $corners {
    read_spef -corner $corner $build/5_route.spef
}
report_stage 5_route
