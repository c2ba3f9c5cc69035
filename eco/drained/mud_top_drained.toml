# Top level sign-off of the DRAINED change

# The change is a variant of the top, so the top's locked limits hold for it. The design names the patched
# copies of the RTL and bench that make drained-sources writes.
include = ["signoff/mud_top.limits.toml", "signoff/mud_top.sources.toml"]
name = "mud_top-drained"
design = "build/eco/drained/design.json"

# The bench on four netlists of 96,000 cells runs past the default time-outs.
patience = 3

# the patched RTL's synthesis, the metal-only change's layout, and the base that it keeps
[files]
synth = "build/eco/drained/1_synth.v"
def = "build/mud_top_drained/6_final.def"
gds = "build/mud_top_drained/6_final.gds"

[frozen]
start = "build/mud_top/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
layers = ["M8", "M9"]
reason = "a metal-only change on the base's spares: no cell, fill or decap is added, moved, removed or resized, and the supply layers stay as they are"

# goals of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# MBIST control between tck and clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_request", "u_tap.mbist_select", "u_mbist.u_tap_sync.second[0]", "u_mbist.status_pending", "u_mbist.status_busy", "u_mbist.status_done"]
gated_by = ["u_tap.state"]
reason = "TAP request and select levels into clk_core, and the acknowledge and status levels back to tck, each bit through mud_sync2; the status bits change one at a time, tens of cycles apart. The tck side's synchronizer is cleared in Test-Logic-Reset, so the TAP state gates it"

# The fail flags are stable once the run is done.
[[crossing]]
scheme = "qualified"
from = ["u_mbist.status_fail", "u_mbist.status_fail_mem"]
reason = "captured into the TAP's MBIST_STATUS register only while the synchronized done level is high, after which they hold until the next start"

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
