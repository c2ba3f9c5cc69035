# Margarite-MUD

Margarite-MUD is a massive-MIMO uplink detector for one 60 MHz carrier at 30 kHz subcarrier spacing. It
separates 8 layers from 64 receive antennas by decentralized ADMM: four identical cluster partitions of 16
antennas each invert their regularized 8x8 Gram matrix once per slot and bundle and run the matched filter
and three local solves for every subcarrier, and a top level distributes the antennas, fuses the local
results into a consensus and orders the detected vectors for the demapper. It is implemented in ASAP7 at
1.4 GHz, with 79 SRAM macros and a power grid fed from a 50 um bump array.

<img src="runs/mud_top_final.png" width="420" alt="mud_top final layout: four clusters, the spine between them and the PLL keep-out on the north edge">

**Release 1.1 is commit ac80882** (tag v1.1). `make -j2 signoff SIGNOFF_FLAGS=--release` from an empty
build folder in a fresh checkout of that commit gave SIGNOFF PASS at both levels, with the record
check against `runs/signoff.csv` (`runs/release_1.1.rst`). It adds clock gates at the top, scan
chains ordered by clock leaf after the tree, a top clock tree balanced against the clusters' registers,
routing-only channels beside the output buffer, and a cluster-level bench of the MBIST handshake and
bundle schedule. One goal of the release is missed and stands in `signoff/pending`: setup of at
least +10 ps at every endpoint, which the cluster's input ports miss at +1.0 ps.

Release 1.0 is commit 440b92b (`runs/release_1.0.rst`), signed off at commit a67ab82
(`runs/closure.rst`).

## Targets and results

Each figure names the run that made it; `runs/README.rst` has the table of runs and a record of each.
Sign-off figures are the sign-off command's own, at SS with 5% OCV and extracted parasitics. "Release run
1.1" is the `make signoff SIGNOFF_FLAGS=--release` run of commit ac80882 from an empty build folder.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slot goal: overhead + 27,216 x subcarrier cycles | at most 700,000 | 0 + 27,216 x 20.028 = 545,082 | release run 1.1, top `goals` |
| clk_core setup, cluster | 0 (release goal +10 ps) | +1.0 ps at input ports (pending for the goal) | release run 1.1 (PASS) |
| clk_core setup, top | 0 (release goal +10 ps) | +19.0 ps | release run 1.1 (PASS) |
| Hold, both modes, SS and FF | 0 | +2.7 ps cluster, +5.4 ps top | release run 1.1 |
| Flat timing across the hierarchy | 0 | ports +18.5 ps against the mean over both levels; registers +9.8 ps setup, +5.4 ps hold | `make flat-timing`, release run 1.1 |
| Consensus round trip | at most 10 cycles | 9 registers, 8 cycles | `make consensus-latency`, release run 1.1 |
| SLVT share | at most 28% of cells | cluster 26.7%, top 18.8% | `make slvt-share`, release run 1.1 |
| Static IR drop, cluster (limit at peak) | 0.8% | VDD 0.717%, VSS 0.579% | release run 1.1, cluster `ir` |
| Static IR drop, top with the clusters' power (limit at peak) | 1.6% | VDD 1.454%, VSS 1.509% | release run 1.1, top `ir` |
| Static IR drop of each instance with the top's, at 1.25 x peak | 3% per rail | worst u_cluster0 VDD 2.71%, u_cluster2 VSS 2.61% | `make ir-instances` on the release layouts |
| Power at peak | none stated (release goal below 527.2 mW, top logic and clock at most 23.4 mW) | 119.7 mW a cluster, 511.6 mW the detector; top logic and clock 15.8 mW | release run 1.1, `power` |
| Outline | about 1.6:1; cluster at most 52,100 um2, die at most 256,000 um2 | 272.2 x 191.2 um (52,026 um2); 636.3 x 401.8 um (255,633 um2), 1.58:1 | release run 1.1, `goals` |
| Router violations, DRC and LVS | 0, clean | 0, clean at both levels | release run 1.1 |
| Cells, cluster | 144,000 (locked), release goal 125,000 placed | 99,153 synthesized, 124,053 placed | release run 1.1; `make cell-kinds` |
| Cells, top | 60,000 (locked), release goal 41,800 placed | 27,864 synthesized, 37,439 placed | release run 1.1; `make cell-kinds` |
| Hold pads on scan-in pins | release goal 400 a cluster, 50 at the top | 48 and 21 | `make cell-kinds`, release run 1.1 |
| Coverage | 90% of lines and branches | passed at both levels | release run 1.1, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 28 of 30 and 17 of 20 by the design's bench (19 of 20 with the cluster bench), top 27 of 30 and 17 of 20 | release run 1.1 and the cluster's whole run |
| Lane count | 8 to 18, planned 16 | 16; 8 to 15 lanes take 40 cycles a subcarrier | `runs/lanes.rst` |
| Test command | aim 30 minutes | 13 passed, 0 failed in 17.3 minutes, fresh clone of ac80882 | `runs/release_1.1.rst` |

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
    make views            # hand-off views of both levels: LEF, Liberty and SPEF per corner, netlists, SDC, grid DEF
    make handoff          # one folder a level in build/handoff with every view and a manifest of digests
    make equiv            # equivalence of the synthesized and final netlists with the RTL
    make netlist-sims     # scan flush and share, four-state reset, MBIST of all 79 memories and the TAP
    make analysis         # flat timing, SLVT share, clock trees, consensus round trip, per-instance IR,
                          # cells by kind, worst paths
    make lanes-bench      # the top-level bench at 8, 12, 16 and 18 lanes
    make pictures         # pictures of the placed and final levels in runs/
    make signoff          # whole sign-off of the cluster, then of the top, then the checks above
    make test             # the test command that CI runs

A level's stage runs again only when the content of its inputs changes, so a build folder kept from an
earlier checkout is reused. `make -j2 signoff` lets the top's layout run beside the cluster's sign-off.
`make signoff SIGNOFF_FLAGS=--release` runs the release bars, and `SIGNOFF_FLAGS=--record` writes the
figures into `runs/signoff.csv`.

`make test` runs the model's check of every case (also at 8 lanes), `signoff run --only
lock,design,bench` and coverage on both levels, the bench at 8, 12 and 18 lanes, the mutation run, the
flow through the final stage with a gate that fails on router violations or negative slack not named in
`signoff/pending`, equivalence of both levels, the floorplan and scan check, and early sign-off on the
placed levels. The steps run side by side on the runner's 15 cores (`TEST_CORES`). The flow runs at 8
threads, and the route gate, equivalence, floorplan check and early sign-off start once it has passed,
while the steps that read only the RTL and the tests run beside it at `-j 4` (the mutation run at
`-j 8`). Each step's start and result are printed as they happen, its log is kept in
`build/ci/NAME.log`, and a failing step prints the end of its log. A step that crashes, runs past
`TEST_STEP_MINUTES` (60) or cannot start because the flow failed counts as failed. You can run some
steps alone with `TEST_STEPS` (for example `TEST_STEPS="model_cases model_lanes" make test`). The
command ends in a line of passed and failed steps. The earlier command, which ran the steps one after
another, gave 13 passed, 0 failed in 49 minutes in a fresh clone with an empty HOME at commit 440b92b,
on a machine shared with the release run.

`make netlist-sims` (scan flush of all 38 chains at 200 MHz, scan share, MBIST of all 79 memories from
APB and the TAP with faults, TAP instructions and aborts, four-state reset) and `make equiv` ran on the
final netlists of commit ac80882 in the release run of 1.1 and passed.

## State

Release 1.1 (commit ac80882, tag v1.1) is signed off: SIGNOFF PASS at both levels in the release
run, and the project's checks pass (`runs/release_1.1.rst`). One release goal is missed and stands in
`signoff/pending`: setup of at least +10 ps at every endpoint, which the cluster's input ports miss at
+1.0 ps after three attempts. Known weaknesses, each with its reason, are listed in
`doc/integration.rst`, section Known misses and weaknesses.
