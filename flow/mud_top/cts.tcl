# Top clock tree

source flow/common/setup.tcl
load_design 3_place
load_constraints
run_hook cts

set max_skew 30.0
set hold_margin 5.0
set scan_chains {{clk_core 32 4} {pclk 36 1} {tck 37 1}}
set scan_sync_pattern *sync*.first*

source flow/common/cts.tcl
