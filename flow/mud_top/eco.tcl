# ECO on the routed database

source flow/common/setup.tcl
load_design 5_route
load_constraints 1
run_hook eco

save_stage 5_1_eco
