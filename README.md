# Margarite-MUD

Margarite-MUD is a massive-MIMO uplink detector for one 60 MHz carrier at 30 kHz subcarrier spacing. It
separates 8 layers from 64 receive antennas by decentralized ADMM: four identical cluster partitions of 16
antennas each invert their regularized 8x8 Gram matrix once per slot and bundle and run the matched filter
and three local solves for every subcarrier, and a top level distributes the antennas, fuses the local
results into a consensus and orders the detected vectors for the demapper. It is implemented in ASAP7 at
1.4 GHz, with 79 SRAM macros and a power grid fed from a 50 um bump array.

<img src="runs/mud_top_final.png" width="420" alt="mud_top final layout: four clusters, the spine between them and the PLL keep-out on the north edge">

The design is **not signed off**. In the last whole runs (commit 350de58) `mud_cluster` gives SIGNOFF
PASS, and `mud_top` passes 28 checks and fails only `levels`, which did not accept the cluster's run
beside it (`runs/last_whole_runs.rst`). Every open item stands in `signoff/pending`.

The RTL is frozen at commit 2ac76d5. After it, an RTL change needs a reason from a sign-off report, a
review finding or a failing test.

## Targets and results

Each figure names the run that made it; `runs/README.rst` has the table of runs and a record of each.
Sign-off figures are the sign-off command's own, at SS with 5% OCV and extracted parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slot goal: overhead + 27,216 x subcarrier cycles | at most 700,000 | 0 + 27,216 x 20.028 = 545,082 | sign-off `bench` and `goals`, top level |
| clk_core setup, cluster | 0 | +4.4 ps | whole cluster sign-off run, 350de58 (PASS) |
| clk_core setup, top | 0 | +21.7 ps | whole top sign-off run, 350de58 |
| Hold, both modes, SS and FF | 0 | +3.4 ps cluster, +6.2 ps top | the same runs |
| Flat timing across the hierarchy, both modes, SS and FF | 0 | +7.7 ps setup, +7.0 ps hold between registers | `make flat-timing`, 45982d6 |
| Consensus round trip | at most 10 cycles | 9 registers, 8 cycles | `make consensus-latency` on the final netlists |
| SLVT share | at most 28% of cells | cluster 17.7%, top 16.3% | `make slvt-share` on the final databases |
| Static IR drop, cluster | 0.8% at peak | 0.69% (worst instance of four: 0.76% on the layout before the M5 change) | cluster sign-off run, 350de58; `make ir-instances` |
| Static IR drop, top | 1.6% at peak | 1.44% from the sign-off solver script with the clusters' power (the last run's 0.57% leaves it out) | `runs/first_full_pass.rst`, `runs/last_whole_runs.rst` |
| Router violations | 0 | 0 at both levels | last whole runs, 350de58 |
| DRC and LVS | clean | clean at both levels | last whole runs, 350de58 |
| Cells, cluster | 144,000 (locked), about 110,000 for sign-off | 99,759 synthesized, 126,243 placed | cluster run, bd3253e |
| Cells, top | 60,000 (locked) | 33,319 synthesized | top run, a35aa61 |
| Partition utilization | 63% at the start | 68% final | cluster run, bd3253e |
| Outline | about 1.6:1 | 636.3 x 401.8 um, 1.58:1 | `doc/specification.rst` |
| Coverage | 90% of lines and branches | cluster 99.6% and 99.2%, top 99.4% and 99.0% | sign-off `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 28 of 30 and 19 of 20, top 27 of 30 and 17 of 20 | last whole runs, 350de58 |
| Detection error against floating-point ADMM | none stated | 0.2 to 1.1 dB per layer with layers 29 dB apart | `doc/model.rst`, section Layers far apart |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `cluster/` the partition, `top/` the top level |
| `model/` | bit-accurate Python model, floating-point reference and the test-case generator |
| `tests/cases/` | generated test cases for the testbench |
| `tb/` | top-level testbench; `tb/macros/` simulation models of the four SRAM types; `tb/netlist/` netlist testbenches |
| `constraints/` | SDC for each level and mode (func, shift) |
| `flow/` | layout scripts per level and stage (floorplan, grid, placement, clock tree, routing, ECO, final), and the scan swap and stitch |
| `tools/` | everything that names the team's tools: synthesis script, make includes, hooks, versions (see `tools/README.rst`) |
| `mk/` | make include of the project's analysis checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | project checks, the GDS merge, pictures and the test command |
| `doc/` | specification, interface, number formats, integration notes, verification and the design review |
| `runs/` | table of runs, run records, pictures and the recorded sign-off figures |

## Building and testing

You need the installed tools of the build machine (synthesis, layout, simulation, equivalence, OpenROAD,
KLayout's Python module and Verilator), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which judges every level and which the project needs. `tools/README.rst`
says which tool runs each step.

    make final            # both levels from synthesis to the final database, netlist and GDS
    make views            # hand-off views of both levels: LEF, Liberty and SPEF per corner, netlist, SDC
    make equiv            # equivalence of the synthesized and final netlists with the RTL
    make netlist-sims     # scan flush, four-state reset, MBIST and TAP simulations on the final netlists
    make analysis         # flat timing, SLVT share, clock trees, consensus round trip, per-instance IR
    make pictures         # pictures of the placed and final levels in runs/
    make signoff          # whole sign-off of both levels, then the checks above
    make test             # the test command that CI runs

`make test` runs the model's check of every case, `signoff run --only lock,design,bench` and coverage
on both levels, the mutation run, the flow through the final stage with a gate that fails on router
violations or negative slack not named in `signoff/pending`, equivalence of both levels, the floorplan
and scan check, and early sign-off on the placed levels. It ends in a line of passed and failed steps. A
run in a fresh clone with an empty HOME gave 11 passed, 0 failed in 34 minutes (commit d2f101b).

## State

See *Runs*, section *Last whole runs*, for the verdicts of the last whole sign-off runs of both levels.

Open:

* The top's `levels` check, and with it the top's drop with the clusters' power in a sign-off run.
* The LANES parameter is missing: the lane count is fixed at 16 (listed in `signoff/pending`).
* The signed-off state needs one `make signoff` run that gives SIGNOFF PASS at both levels.
