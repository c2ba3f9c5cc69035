# Top placement

source flow/common/setup.tcl
load_design 2_floorplan
load_constraints
run_hook place

set place_density 0.60
set pin_script flow/mud_top/pins.tcl
set scan_chains {{clk_core 32 4} {pclk 36 1} {tck 37 1}}
set scan_sync_pattern *sync*.first*
set test_ports {scan_en test_mode}
set edge_registers 0
set edge_skip_ports {}
set spare_pitch 40.0
set spare_reach 27.0
set spare_clock clk_core

source flow/common/place.tcl
