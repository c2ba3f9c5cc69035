# Top ECO

source flow/common/setup.tcl
load_design 5_route

set top_layer M7
set setup_margin 15.0
set hold_margin 3.0
set vt_swap_margin 25.0
set slvt_target 0.27
set test_ports {scan_en test_mode}
set eco_rounds 4
set balance_script flow/mud_top/balance.tcl
set balance_buffer BUFx12_ASAP7_75t_SL
set balance_min_ps 10.0

source flow/common/eco.tcl
