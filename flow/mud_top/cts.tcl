# Top clock tree

source flow/common/setup.tcl
load_design 3_place
load_constraints
run_hook cts

set max_skew 30.0
set hold_margin 5.0
set scan_chains {{clk_core 32 4} {pclk 36 1} {tck 37 1}}
set scan_sync_pattern *sync*.first*
set balance_script flow/mud_top/balance.tcl
set balance_buffer BUFx12_ASAP7_75t_SL
set balance_min_ps 5.0

source flow/common/cts.tcl
