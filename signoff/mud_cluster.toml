# Cluster partition sign-off

include = "signoff/mud_cluster.limits.toml"
design = "designs/mud_cluster.json"

# The bench on four netlists of 96,000 cells runs past the default time-outs.
patience = 3

[files]
synth = "build/mud_cluster/1_synth.v"
def = "build/mud_cluster/6_final.def"
gds = "build/mud_cluster/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mud_cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_cluster.shift.sdc"]

# port budgets
# Every port is registered at the cluster edge and leaves 70% of the period outside, for the top's wires
# and registers.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4998]
output_ns = [0.0, 0.4998]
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

# memories, by their run-time Liberty copies without internal power
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every DFFHQN flop for its SDFH twin after the floorplan and stitches eight chains by location after global placement"

# power at peak workload
# Each memory draws the specification's full-access estimate, since its views carry no internal power.
[power]
workload = "test=workload,case=full41,verilator+quiet"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_64x64 = 2.0

# unread ports
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tester holds test_mode high in both scan modes, but reset and clock-gate control use scan_en alone, so no logic reads it; the port stays so that the pin list is the interface specification's"

# cluster-level bench
# Monitors of the MBIST handshake and the bundle schedule at the cluster's ports, as the interface
# specification states them; the top-level bench sees the cluster only through the top.
[[extra_bench]]
top = "mud_cluster_tb"
files = ["tb/mud_cluster_mbist_monitor.sv", "tb/mud_cluster_bundle_monitor.sv", "tb/mud_cluster_tb.sv"]
plusargs = ["+verilator+quiet"]
timescale = "1ns/1ps"
