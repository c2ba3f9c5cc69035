# Cluster clock tree

source flow/common/setup.tcl
load_design 3_place
load_constraints
run_hook cts

set max_skew 30.0
set hold_margin 5.0
set port_branch_buffer BUFx4_ASAP7_75t_SL
set scan_chains {{clk_core 0 8}}
set scan_sync_pattern *sync*.first*

source flow/common/cts.tcl
