# Margarite-MUD

Margarite-MUD is a massive-MIMO uplink detector for one 60 MHz carrier at 30 kHz subcarrier spacing. It
separates 8 layers from 64 receive antennas by decentralized ADMM: four identical cluster partitions of 16
antennas each invert their regularized 8x8 Gram matrix once per slot and bundle and run the matched filter
and three local solves for every subcarrier, and a top level distributes the antennas, fuses the local
results into a consensus and orders the detected vectors for the demapper. It is implemented in ASAP7 at
1.4 GHz, with 79 SRAM macros and a power grid fed from a 50 um bump array.

<img src="runs/mud_top_final.png" width="420" alt="mud_top final layout: four clusters, the spine between them and the PLL keep-out on the north edge">

**Release 1.0 is commit 440b92b.** `make signoff SIGNOFF_FLAGS=--release` gave SIGNOFF PASS at both
levels on it, with the record check against `runs/signoff.csv`; `make handoff` builds its hand-off
folders, and the test command passed in a fresh clone with an empty HOME (`runs/release_1.0.rst`).

Both levels are **signed off** at commit a67ab82: one `make signoff` from an empty build folder in a
fresh checkout of that commit gave SIGNOFF PASS at `mud_cluster` (28 checks) and at `mud_top` (29 checks,
with `levels` and the outline goals), and the project's own checks passed (`runs/closure.rst`). The
pending list is empty.

The RTL is frozen at commit 2ac76d5. The changes after it have their reasons in the design review: the
channel writer's head select (finding F1), the lane-count parameter and the issue control's frame that
follows it (F5). At 16 lanes they leave both synthesized netlists equal to the frozen design's, the
cluster's proved equal to the frozen RTL.

## Targets and results

Each figure names the run that made it; `runs/README.rst` has the table of runs and a record of each.
Sign-off figures are the sign-off command's own, at SS with 5% OCV and extracted parasitics. "Closure
run" is the `make signoff` run of commit a67ab82.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slot goal: overhead + 27,216 x subcarrier cycles | at most 700,000 | 0 + 27,216 x 20.028 = 545,082 | closure run, top `goals` |
| clk_core setup, cluster | 0 | +0.1 ps (input ports; +32.8 ps between registers) | closure run (PASS) |
| clk_core setup, top | 0 | +12.5 ps | closure run (PASS) |
| Hold, both modes, SS and FF | 0 | +2.7 ps cluster, +6.5 ps top | closure run |
| Flat timing across the hierarchy, between registers | 0 | setup +25.3 ps, hold +6.5 ps (both modes, SS and FF) | `make flat-timing`, closure run |
| Consensus round trip | at most 10 cycles | 9 registers, 8 cycles | `make consensus-latency`, closure run |
| SLVT share | at most 28% of cells | cluster 24.6%, top 15.4% | `make slvt-share`, closure run |
| Static IR drop, cluster (limit at peak) | 0.8% | VDD 0.724%, VSS 0.584% | closure run, cluster `ir` |
| Static IR drop, top with the clusters' power (limit at peak) | 1.6% | VDD 1.474%, VSS 1.528% | closure run, top `ir` |
| Static IR drop of each instance with the top's, at 1.25 x peak | 3% per rail | worst u_cluster0 VDD 2.75%, u_cluster2 VSS 2.64% | `make ir-instances` on the closure run's layouts, `doc/power.rst` |
| Power at peak | none stated | 120.7 mW a cluster, 527.2 mW the detector | closure run, `power` |
| Outline | about 1.6:1; cluster at most 52,100 um2, die at most 256,000 um2 | 272.2 x 191.2 um (52,026 um2); 636.3 x 401.8 um (255,633 um2), 1.58:1 | closure run, `goals` |
| Router violations, DRC and LVS | 0, clean | 0, clean at both levels | closure run |
| Cells, cluster | 144,000 (locked), about 110,000 for sign-off | 99,153 synthesized, 128,123 placed | closure run; `make cell-kinds` |
| Cells, top | 60,000 (locked) | 33,319 synthesized, 42,223 placed | closure run; `make cell-kinds` |
| Partition utilization | 63% at the start | 69% final | `make clock-report`, closure run |
| Coverage | 90% of lines and branches | cluster 99.6% and 99.2%, top 99.4% and 99.0% | closure run, `coverage` |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 28 of 30 and 17 of 20, top 27 of 30 and 17 of 20 | closure run, `mutants` |
| Lane count | 8 to 18, planned 16 | 16; 8 to 15 lanes take 40 cycles a subcarrier | `runs/lanes.rst` |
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
final netlists of commit a67ab82 in the closure run, which are those of release 1.0.

## State

Signed off at commit a67ab82 (`runs/closure.rst`) and released as 1.0 at commit 440b92b
(`runs/release_1.0.rst`). Nothing is pending. Known weaknesses, each with
its reason, are listed in `doc/integration.rst`, section Known misses and weaknesses: the thin setup
margin at the cluster's input ports, the typical-only SRAM views behind every timing, power and drop
figure, the hold repair that the top's clock gates bring, the surviving mutants, and the checks that are not made
(dynamic drop, electromigration, shift-mode power).
