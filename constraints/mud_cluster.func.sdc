# Cluster constraints, functional mode

source /opt/signoff/sdc.tcl

set period 714.0

# clk_core
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 20.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# scan held off
# Functional mode holds every scan mux on its data input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# typical-only SRAM views
# The macros have no SS or FF view, so their own delays and checks carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# drivers and loads
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
# Views for the top are written without drivers, since a driver's delay would count into every arc.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 $data_outputs

# registered ports
# Every port is registered at the cluster edge, so 70% of the period is left to the top.
set outside [expr {0.7 * $period}]
set clock [at_mean_arrival clk_core]
set_input_delay {*}$clock -max $outside $data_inputs
set_input_delay {*}$clock -min 0.0 $data_inputs
set_output_delay {*}$clock -max $outside $data_outputs
set_output_delay {*}$clock -min 0.0 $data_outputs

# scan_out only shifts, so functional mode does not time it; shift mode does.
set_false_path -to [get_ports scan_out*]
# scan_in reaches only SI pins, which functional mode holds off through scan_en, so only its setup is
# left to shift mode. Its hold check stays, with the same zero minimum delay as in shift mode, so that
# the layout's hold repair, which runs in this mode, pads the first flop of each chain.
set_false_path -setup -from [get_ports scan_in*]
