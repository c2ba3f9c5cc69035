# Top level sign-off

include = ["signoff/mud_top.limits.toml", "signoff/mud_top.sources.toml"]
# The design names the copy of the bench that make bench-sources patches with the project's own tests.
design = "build/bench/design.json"

# The bench on four netlists of 96,000 cells runs past the default time-outs.
patience = 3

[files]
synth = "build/mud_top/1_synth.v"
def = "build/mud_top/6_final.def"
gds = "build/mud_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/mud_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_top.shift.sdc"]

# hardened cluster, placed four times
[[macro]]
name = "mud_cluster"
lef = "build/mud_cluster/views/mud_cluster.lef"
gds = "build/mud_cluster/6_final.gds"
lib = { slow = "build/mud_cluster/views/mud_cluster_SS.lib", typical = "build/mud_cluster/views/mud_cluster_TT.lib", fast = "build/mud_cluster/views/mud_cluster_FF.lib" }

# memories, by their run-time Liberty copies without internal power
[[macro]]
name = "fakeram_256x128"
lib = { slow = "build/macros/fakeram_256x128.lib", typical = "build/macros/fakeram_256x128.lib", fast = "build/macros/fakeram_256x128.lib" }
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = { slow = "build/macros/fakeregfile_64x64.lib", typical = "build/macros/fakeregfile_64x64.lib", fast = "build/macros/fakeregfile_64x64.lib" }
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
lib = { slow = "build/macros/fakeram_256x64.lib", typical = "build/macros/fakeram_256x64.lib", fast = "build/macros/fakeram_256x64.lib" }
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
lib = { slow = "build/macros/fakeram7_64x256.lib", typical = "build/macros/fakeram7_64x256.lib", fast = "build/macros/fakeram7_64x256.lib" }
model = ["tb/macros/fakeram7_64x256.sv"]

# resets
# rst_core_n and presetn are asserted asynchronously and released through a synchronizer in their own domain.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asserted asynchronously, released through the reset synchronizer of its own domain"

# trst_n resets the TAP controller directly, as IEEE 1149.1 asks, with no synchronizer.
[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func"]
reason = "resets and releases the TAP controller directly; the standard holds TMS high while TRST* rises, so no state changes at the release"

# APB bridge between pclk and clk_core
# The request and its acknowledge are a four-phase handshake, each level through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge", "u_apb_regs.reg_irq"]
reason = "request and acknowledge of the APB handshake, and the level interrupt, each through mud_sync2 in the receiving domain"

# The pclk domain's release leaves its reset synchronizer for a synchronizer in clk_core.
[[crossing]]
scheme = "reset"
from = ["u_apb_reset.release_stage[1]"]
reason = "the APB reset synchronizer's release, which the core synchronizes before it takes requests"

# The held access is stable from before the request until the acknowledge returns.
[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.hold_addr", "u_apb_bridge.hold_wdata", "u_apb_bridge.hold_write"]
reason = "captured on pclk with the request, and read in clk_core only by the access that the synchronized request starts"

# Read data and error are held in clk_core until the request drops.
[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.reg_rdata", "u_apb_regs.reg_error"]
reason = "held in clk_core from the access until the request drops, and taken on pclk only with the synchronized acknowledge"

# MBIST control and status between tck and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_tap.mbist_select", "u_tap.status_request", "u_mbist.u_tap_sync.second[0]", "u_mbist.u_tap_status.status_acknowledge"]
gated_by = ["u_tap.state"]
reason = "TAP request, select and status request levels into clk_core, and the acknowledges of the request and of the status poll back to tck, each bit through mud_sync2. The tck side's synchronizer is cleared in Test-Logic-Reset, so the TAP state gates it"

# The status word is loaded with its acknowledge and held until the next request.
[[crossing]]
scheme = "qualified"
from = ["u_mbist.u_tap_status.word"]
reason = "loaded in clk_core only on the edge that raises the status acknowledge, two to three cycles after the tck edge that raised the request, and held until the next request; taken on tck only while the synchronized acknowledge is high, so every bit is stable when taken"

# scan data to the clusters' chains
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_cluster*.scan_in"]
modes = ["func"]
reason = "scan data only; in functional mode scan_en is held at 0, so each cluster chain's first flop takes its functional input"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every DFFHQN flop for its SDFH twin after the floorplan and stitches the top's six chains by location after global placement"

# power at peak workload
# Each memory draws the specification's full-access estimate, since its views carry no internal power.
[power]
workload = "test=workload,case=full41,verilator+quiet"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_64x256 = 4.0

# unread ports
# APB accesses are whole 32-bit words, and no register implements every write-data bit.
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata"]
reason = "registers are word-aligned, so the byte-address bits are ignored, and the write-data bits above each register's width are ignored, as the register table of the interface specification states"
