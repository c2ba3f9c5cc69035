# Margarite-MUD

Margarite-MUD is a massive-MIMO uplink detector for one 60 MHz carrier at 30 kHz subcarrier spacing. It
separates 8 layers from 64 receive antennas by decentralized ADMM: four identical cluster partitions of 16
antennas each invert their regularized 8x8 Gram matrix once per slot and bundle and run the matched filter
and three local solves for every subcarrier, and a top level distributes the antennas, fuses the local
results into a consensus and orders the detected vectors for the demapper. It is implemented in ASAP7 at
1.4 GHz, with 79 SRAM macros and a power grid fed from a 50 um bump array.

<img src="runs/mud_top_final.png" width="420" alt="mud_top final layout: four clusters, the spine between them and the PLL keep-out on the north edge">

**Release 1.3** takes `STATUS.DRAINED` into the RTL of the top and mends three faults of the top: a slot
whose later bundles' channel had not arrived counted as idle, a channel bundle without `tlast` on beat
128 set no error, and the MBIST status reached `tck` bit by bit, so that a TAP capture could show a state
that the core was never in. The top was laid out anew from its RTL; the cluster's RTL and layout are
those of release 1.2 (`runs/release_1.3.rst`). **Release 1.3 is commit d7b067e** (tag v1.3): `make signoff
SIGNOFF_FLAGS=--release` from an empty build folder gave SIGNOFF PASS at both levels (29 and 30 checks,
the mutation check among them) and every project check passed, the per-instance IR among them.

**Release 1.2** added spare cell groups to both levels and `STATUS.DRAINED` to the top in metal only
(`runs/release_1.2.rst`). Each of its three sign-offs (cluster, base top, change) passed in at least one
of its three release runs, but no run passed all three: in each, the mutation check's repeat of an
unmutated bench run ran out of its fixed CPU-time limit at least once. Its metal-only change stays in `eco/drained/` and runs at commit 334ce5c.
Two goals of the base are missed and stand in `signoff/pending`: setup of at least +10 ps at every
endpoint (the cluster's input ports reach +6.3 ps) and the cluster's placed-cell goal (127,126 against
125,000; of four layout trials, a lower price of area against period in setup repair reaches 119,991
cells but takes the input ports' setup from +6.0 to +3.7 ps, so the base is kept).

**Release 1.1 is commit ac80882** (tag v1.1), signed off from an empty build folder at both levels
(`runs/release_1.1.rst`). Release 1.0 is commit 440b92b (`runs/release_1.0.rst`), signed off at commit
a67ab82 (`runs/closure.rst`).

## Targets and results

Each figure names the run that made it; `runs/README.rst` has the table of runs and a record of each.
Sign-off figures are the sign-off command's own, at SS with 5% OCV and extracted parasitics. "Cluster run
1.3" and "top run 1.3" are the whole sign-off runs of release 1.3 in the development build folder
(`runs/release_1.3.rst`, the top's with `--record`); "base run 1.2" is a whole `signoff run --record` of
the release 1.2 base in the development build folder; "release
run 1.1" is the `make signoff SIGNOFF_FLAGS=--release` run of commit ac80882 from an empty build folder;
"release run 1.3" is that of commit d7b067e, whose sign-off figures equal those of the runs 1.3.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Slot goal: overhead + 27,216 x subcarrier cycles | at most 700,000 | 0 + 27,216 x 20.028 = 545,082 | top run 1.3, `goals` |
| clk_core setup, cluster | 0 (release goal +10 ps) | +6.3 ps at input ports (pending for the goal; 1.1: +1.0) | cluster run 1.3 (PASS), as base run 1.2 |
| clk_core setup, top | 0 (release goal +10 ps) | +21.4 ps (1.2: +19.5) | top run 1.3 |
| Hold, both modes, SS and FF | 0 | +3.1 ps cluster, +6.7 ps top | cluster and top runs 1.3 |
| Flat timing across the hierarchy | 0 | ports +12.7 ps against the mean over both levels (1.2: +18.2); registers +11.1 ps setup, +5.8 ps hold | `make flat-timing` on 1.3 |
| Consensus round trip | at most 10 cycles | 8 cycles | `make consensus-latency` on 1.3 |
| SLVT share | at most 28% of cells | cluster 25.8%, top 15.2% | `make slvt-share` on 1.3 |
| Static IR drop, cluster (limit at peak) | 0.8% | passed | cluster run 1.3, `ir` |
| Static IR drop, top with the clusters' power (limit at peak) | 1.6% | passed | top run 1.3, `ir` |
| Static IR drop of each instance with the top's, at 1.25 x peak | 3% per rail | worst 2.75% (u_cluster0 VDD, u_cluster2 VSS); each instance's own drop 0.742% VDD, 0.679% VSS | `make ir-instances`, release run 1.3 |
| Power at peak | none stated (release goal below 527.2 mW, top logic and clock at most 23.4 mW) | 120.2 mW a cluster, 513.9 mW the detector | cluster and top runs 1.3, `power` |
| Outline | about 1.6:1; cluster at most 52,100 um2, die at most 256,000 um2 | 272.2 x 191.2 um (52,026 um2); 636.3 x 401.8 um (255,633 um2), 1.58:1 | cluster and top runs 1.3, `goals` |
| Router violations, DRC and LVS | 0, clean | 0, clean at both levels | cluster and top runs 1.3 |
| Cells, cluster | 144,000 (locked), release goal 125,000 placed | 99,153 synthesized, 127,126 placed and 572 spares (pending for the goal; four layout trials, the best 119,991 at +3.7 ps setup, not taken) | `make cell-kinds` on 1.3 |
| Cells, top | 60,000 (locked), release goal 41,800 placed | 27,949 synthesized, 38,953 placed and 1,078 spares | `make cell-kinds` on 1.3 |
| Hold pads on scan-in pins | release goal 400 a cluster, 50 at the top | 69 and 15 | `make cell-kinds` on 1.3 |
| Spare groups within reach | every row point within 30 um | 27.4 um cluster, 26.9 um top | `make check` on 1.3 |
| Coverage | 90% of lines and branches | cluster 99.6% and 99.2%; top 99.4% and 99.0% | cluster and top runs 1.3 |
| Mutants | 85% of 30, 70% of 20 in control logic | cluster 30 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (survivors 109 and 102, listed in `doc/verification.rst`); in the runs 1.3, 30 of 30 and 20 of 20 at both levels (a mutant that hangs past the check's CPU-time limit counts as caught); the first cluster run of 1.3, at four cores beside other work, stopped with an unmutated repeat over that limit (tool row in `signoff/pending`) | release run 1.3; cluster and top runs 1.3 |
| Lane count | 8 to 18, planned 16 | 16; 8 to 15 lanes take 40 cycles a subcarrier | `runs/lanes.rst` |
| Test command | aim 30 minutes | passed in 27.2 minutes (1632 s) in continuous integration at commit f77875f; at 555cf26, 18 passed, 0 failed in 21.2 minutes in a fresh clone with an empty HOME | CI of f77875f, `runs/release_1.2.rst` |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers for SRAMs, clock gates and synchronizers, `cluster/` the partition, `top/` the top level |
| `model/` | bit-accurate Python model, floating-point reference and the test-case generator |
| `tests/cases/` | generated test cases for the testbench |
| `tests/probes/` | bench patches that only the probes apply to a copy; never part of the bench |
| `tests/bench/` | the project's own tests of the top: a patch to a copy of the locked bench and the runs it adds |
| `tests/formal/` | the proof of the MBIST status crossing: harness, synchronizer model and its script |
| `tb/` | top-level testbench; `tb/macros/` simulation models of the four SRAM types; `tb/netlist/` netlist testbenches |
| `constraints/` | SDC for each level and mode (func, shift) |
| `flow/` | layout scripts per level and stage (floorplan, grid, placement, clock tree, routing, ECO, final), and the scan swap and stitch |
| `tools/` | everything that names the team's tools: synthesis script, make includes, hooks, versions (see `tools/README.rst`) |
| `mk/` | make includes of the project's analysis checks, the bench copy, the crossing proof and the probes |
| `eco/` | metal-only changes kept with the commit at which they run (`eco/drained/`, commit 334ce5c) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/` | project checks, the GDS merge, pictures and the test command |
| `doc/` | specification, interface, number formats, integration notes, verification and the design review |
| `runs/` | table of runs, run records, pictures and the recorded sign-off figures |

## Building and testing

You need the installed tools of the build machine (synthesis, layout, simulation, equivalence, OpenROAD,
KLayout's Python module and Verilator), the ASAP7 platform in `$FLOW_HOME/platforms/asap7`, and the
sign-off command `signoff`, which judges every level and which the project needs. `tools/README.rst`
says which tool runs each step.

One item of the sign-off command stands open as a tool row in `signoff/pending` at every level:
`mutants:run`. The mutation check gives each bench run a fixed CPU-time limit of 10 s, which the
configurations' `patience = 3` does not raise, and runs each unmutated run twice beside its own parallel
work. The locked bench's radio and mbist runs take 8.4 to 8.7 s of CPU on a quiet machine and 10.1 to
13.3 s on a busy one, so the repeat is sometimes stopped and reported as "passed once and then did not",
although every run repeats exactly. That stopped the release runs of 1.2 at the top and on the change,
the first cluster sign-off run of 1.3 while other work ran beside it, and two runs of the test command. `scripts/bench_repeat.py` (the test command's `bench_repeat` step)
stands in for the item: it repeats every run alone and compares the logs. The row leaves the item open,
so a release run still fails when it happens; the mutant figures themselves pass whenever the check
finishes (see `runs/release_1.2.rst`).

    make final            # both levels from synthesis to the final database, netlist and GDS
    make views            # hand-off views of both levels: LEF, Liberty and SPEF per corner, netlists, SDC, grid DEF
    make handoff          # one folder a level in build/handoff with every view and a manifest of digests
    make equiv            # equivalence of the synthesized and final netlists with the RTL
    make netlist-sims     # scan flush and share, four-state reset, MBIST of all 79 memories and the TAP
    make analysis         # flat timing, SLVT share, clock trees, consensus round trip, per-instance IR,
                          # cells by kind, worst paths
    make lanes-bench      # the top-level bench at 8, 12, 16 and 18 lanes
    make restart-probe    # the bench's resets run with case ahead: its failure and its cause (see doc/integration.rst)
    make cell-trials      # the cluster's layout from its placement with other settings of setup repair, for fewer cells
    make pictures         # pictures of the placed and final levels in runs/
    make bench-sources    # the copy of the locked bench with the project's own tests of the top, which its sign-off reads
    make status-crossing  # proof of the MBIST status crossing to tck (make status-crossing-previous: its counterexample on 1.2)
    make signoff          # whole sign-off of the cluster, then of the top, then the checks
    make test             # the test command that CI runs

A level's stage runs again only when the content of its inputs changes, so a build folder kept from an
earlier checkout is reused. `make -j2 signoff` lets the top's layout run beside the cluster's sign-off. The
sign-off runs then follow one another, and the project's checks come last, with the per-instance IR two
instances at a time: the mutation check gives each bench run a fixed CPU-time limit of 10 s, and the longest
bench runs take 8.4 to 8.6 s on a quiet machine but 11 to 13 s beside other simulations. The cluster's
sign-off uses six cores (`SIGNOFF_JOBS`) and the top's four (`SIGNOFF_JOBS_TOP`): eight
copies of the radio run at once took up to 10.9 s each and six at most 9.6 s, the top's check stopped
the radio run's repeat at six cores in the third release run of 1.2 with nothing else running, and a
whole run of the same top at four cores passed it (*Runs*, section Release 1.2).
`make signoff SIGNOFF_FLAGS=--release` runs the release bars, and `SIGNOFF_FLAGS=--record` writes the
figures into `runs/signoff.csv`.

`make test` runs the model's check of every case (also at 8 lanes), `signoff run --only
lock,design,bench` and coverage on both levels, the bench at 8, 12 and 18 lanes, the mutation run, the
flow through the final stage with a gate that fails on router violations or negative slack not named in
`signoff/pending`, equivalence of both levels, the floorplan and scan check, early sign-off on the
placed levels, and the proof of the MBIST status crossing with its cover run. The top's bench, coverage
and mutation steps read the copy of the bench that `make bench-sources` makes first. The steps run side by side on the runner's 15 cores (`TEST_CORES`). The flow runs at 8
threads, and the route gate, equivalence, floorplan check and early sign-off start once it has passed,
while the steps that read only the RTL and the tests run beside it at `-j 4` (the mutation run at
`-j 8`). The `bench_repeat` step (`scripts/bench_repeat.py`) runs every bench run of the top twice more,
one at a time, and compares both logs with the sign-off log; it prints each run's CPU seconds. Each step's start and result are printed as they happen, its log is kept in
`build/ci/NAME.log`, and a failing step prints the end of its log. A step that crashes, runs past
`TEST_STEP_MINUTES` (60) or cannot start because the flow failed counts as failed. You can run some
steps alone with `TEST_STEPS` (for example `TEST_STEPS="model_cases model_lanes" make test`). The
command ends in a line of passed and failed steps; a step whose only failure is the open `mutants:run`
row passes, and its log shows the item as OPEN. The earlier command, which ran the steps one after
another, gave 13 passed, 0 failed in 49 minutes in a fresh clone with an empty HOME at commit 440b92b,
on a machine shared with the release run.

`make netlist-sims` (scan flush of all 38 chains at 200 MHz, scan share, MBIST of all 79 memories from
APB and the TAP with faults, TAP instructions and aborts, four-state reset) and `make equiv` ran on the
final netlists of commit ac80882 in the release run of 1.1 and passed.

## State

Release 1.3 (commit d7b067e, tag v1.3) gave SIGNOFF PASS at both levels with the release bars in a run of `make signoff SIGNOFF_FLAGS=--release` from an empty build folder, the top's run reading the cluster's passing report, and every project check passed in that run, the per-instance IR among them (`runs/release_1.3.rst`, section Release run). Two release goals are missed and stand in `signoff/pending`: setup of at least +10 ps at
every endpoint (cluster input ports at +6.3 ps after six layouts) and the cluster's placed-cell goal
(127,126 against 125,000, with four trials in `runs/release_1.2.rst`, section Placed-cell trials). The
test command was not run by hand at 1.3; continuous integration ran it at commit f77875f and passed.
Known weaknesses, each with its reason, are listed in `doc/integration.rst`, section Known misses and
weaknesses.
