# Margarite-MUD detector top level: the specification's limits.

kind = "block"
kit = "asap7"
cells = 60000                       # twice the planned 30,000 cells of the top level's own logic

[limits]
ir_drop_pct = 1.6                   # the top's 2.0% share of the 3% static drop, at 1.25 times peak power

[power]
corner = "SS"                       # every target holds at SS, 0.63 V, 100 C

[routing]
top_layer = "M7"                    # top signals on M1-M7; M8 and M9 carry power only
top_supply_layer = "M9"

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.714                   # 1.4 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0                    # 100 MHz, asynchronous to clk_core
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["tck"]
modes = ["func"]
period_ns = 20.0                    # 50 MHz, asynchronous to clk_core and pclk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                     # scan shift at 200 MHz on every clock port
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.020]

# antenna samples: the FFT abuts
[[timing.port]]
name = ["s_axis_smp_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.320]

# channel estimates: the estimator is across the die
[[timing.port]]
name = ["s_axis_chn_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.320]

# detected symbols; the demapper's ready takes the same 320 ps share
[[timing.port]]
name = ["m_axis_sym_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

# APB on pclk
[[timing.port]]
name = ["paddr", "psel", "penable", "pwrite", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# TAP on tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# every other functional port, drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.320]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan shift: tester budget on every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput: one 60 MHz slot (1944 subcarriers, 14 symbols) fits in 0.5 ms at 1.4 GHz
[[goal]]
figure = "slot_cycles"
value = "bench_slot_overhead_cycles + 27216 * bench_subcarrier_cycles"
max = 700000

# outline: two cluster columns at 63% utilization and the 92 um spine, 636.3 x 401.8 um (1.58:1)
[[goal]]
figure = "die_area_um2"
max = 256000
