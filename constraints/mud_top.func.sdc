# Top constraints, functional mode

source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 714.0 [get_ports clk_core]
create_clock -name pclk -period 10000.0 [get_ports pclk]
create_clock -name tck -period 20000.0 [get_ports tck]
set_clock_uncertainty -setup 20.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# clock crossings
# The three clocks are asynchronous. Every crossing passes a two-flop synchronizer or a request-acknowledge
# handshake whose data are stable before the qualifier is synchronized, so the data get one clk_core period,
# counted without clock latency, and no hold check.
# pclk to clk_core: APB requests and write data
set_max_delay 714.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# pclk to clk_core: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# clk_core to pclk: APB acknowledge, read data and interrupt status
set_max_delay 714.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# clk_core to pclk: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
# tck to clk_core: MBIST requests and the abort level
set_max_delay 714.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# tck to clk_core: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# clk_core to tck: MBIST status for the TAP data registers
set_max_delay 714.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# clk_core to tck: no hold check across asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]

# scan held off
# Functional mode holds every scan mux on its data input and every clock gate on its enable.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# typical-only SRAM views
# The macros have no SS or FF view, so their own delays and checks carry 10% either way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# drivers and loads
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10.0 [all_outputs]

# scan ports by chain clock
# Chains 0-35 shift on clk_core (the clusters' 32 and the top's four), 36 on pclk and 37 on tck.
set core_scan_in {}
set core_scan_out {}
for {set i 0} {$i < 36} {incr i} {
    lappend core_scan_in "scan_in\[$i\]"
    lappend core_scan_out "scan_out\[$i\]"
}

# clk_core interfaces
set core [at_mean_arrival clk_core]

# antenna samples: the FFT abuts
set_input_delay {*}$core -max 285.0 [get_ports {s_axis_smp_tdata* s_axis_smp_tvalid s_axis_smp_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_smp_tdata* s_axis_smp_tvalid s_axis_smp_tlast}]
set_output_delay {*}$core -max 320.0 [get_ports s_axis_smp_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_smp_tready]

# channel estimates: the estimator is across the die
set_input_delay {*}$core -max 355.0 [get_ports {s_axis_chn_tdata* s_axis_chn_tvalid s_axis_chn_tlast}]
set_input_delay {*}$core -min 0.0 [get_ports {s_axis_chn_tdata* s_axis_chn_tvalid s_axis_chn_tlast}]
set_output_delay {*}$core -max 320.0 [get_ports s_axis_chn_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_chn_tready]

# detected symbols
set_output_delay {*}$core -max 320.0 [get_ports {m_axis_sym_tdata* m_axis_sym_tvalid m_axis_sym_tlast}]
set_output_delay {*}$core -min 0.0 [get_ports {m_axis_sym_tdata* m_axis_sym_tvalid m_axis_sym_tlast}]
set_input_delay {*}$core -max 320.0 [get_ports m_axis_sym_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_sym_tready]

# reset and test inputs
set_input_delay {*}$core -max 355.0 [get_ports [concat rst_core_n scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0.0 [get_ports [concat rst_core_n scan_en test_mode $core_scan_in]]

# pclk interface: APB, its reset and the interrupt
set apb [at_mean_arrival pclk]
set_input_delay {*}$apb -max 5000.0 [get_ports {presetn paddr* psel penable pwrite pwdata* scan_in[36]}]
set_input_delay {*}$apb -min 0.0 [get_ports {presetn paddr* psel penable pwrite pwdata* scan_in[36]}]
set_output_delay {*}$apb -max 5000.0 [get_ports {prdata* pready pslverr irq}]
set_output_delay {*}$apb -min 0.0 [get_ports {prdata* pready pslverr irq}]

# tck interface: TAP
# tdo is launched on the rising edge and taken by the chip's TAP network on the next rising edge.
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 10000.0 [get_ports {trst_n tms tdi scan_in[37]}]
set_input_delay {*}$tap -min 0.0 [get_ports {trst_n tms tdi scan_in[37]}]
set_output_delay {*}$tap -max 10000.0 [get_ports tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tdo]

# scan outputs
set_output_delay {*}$core -max 320.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_output_delay {*}$apb -max 5000.0 [get_ports scan_out[36]]
set_output_delay {*}$apb -min 0.0 [get_ports scan_out[36]]
set_output_delay {*}$tap -max 10000.0 [get_ports scan_out[37]]
set_output_delay {*}$tap -min 0.0 [get_ports scan_out[37]]
# scan_out only shifts, so functional mode does not time it; shift mode does.
set_false_path -to [get_ports scan_out*]
# scan_in reaches only SI pins, which functional mode holds off through scan_en, so only its setup is
# left to shift mode. Its hold check stays, with the same zero minimum delay as in shift mode, so that
# the layout's hold repair, which runs in this mode, pads the first flop of each chain.
set_false_path -setup -from [get_ports scan_in*]
