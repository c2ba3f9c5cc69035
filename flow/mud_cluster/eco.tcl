# Cluster ECO

source flow/common/setup.tcl
load_design 5_route

set top_layer M6
set setup_margin 6.0
set hold_margin 3.0
set vt_swap_margin 25.0
set slvt_target 0.27
set test_ports {scan_en test_mode}
set eco_rounds 4
set trim_script flow/mud_cluster/trim.tcl
set trim_setup_target 14.0
set trim_hold_guard 4.0

source flow/common/eco.tcl
