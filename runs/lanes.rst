Lane counts
===========

The cluster was built and simulated at 8, 12, 16 and 18 lanes from commit d2a680e, which adds the
parameter ``LANES``, with the issue control of commit 75adab3, whose frame follows the lane count.
Below 16 lanes each 16-coefficient row takes two passes and a frame 40 cycles (*Margarite-MUD
specification*, section *Lane count*). The count was passed as the macro ``MUD_LANES``
in both kinds of run:

* Synthesis ran ``make cluster-synth THREADS=4`` with ``RTL_mud_cluster`` set to a one-line file
  that defines ``MUD_LANES`` as N, followed by the cluster's files, each count in a build folder of its
  own. The 16-lane run used the plain file list.
* The top-level bench ran ``signoff run signoff/mud_top.toml --only design,bench`` at 16 lanes, and
  ``signoff run signoff/mud_lanes.toml -D lanes=N -D design=COPY --only design,bench`` at the other
  counts, where COPY is design.json with ``"defines": {"MUD_LANES": N}`` and all ten runs. This is
  ``make lanes-bench LANES_RUNS=``.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Passes
     - Cells
     - Registers
     - Synthesis estimate at 0.714 ns
     - ``subcarrier_cycles``
     - Slot cycles (goal 700,000)
     - Bench
   * - 8
     - 2
     - 87,656
     - 23,323
     - missed by 211 ps
     - 40.000
     - 1,150,848
     - 10 of 10 runs
   * - 12
     - 2
     - 95,143
     - 24,135
     - missed by 208 ps
     - 40.000
     - 1,150,848
     - 10 of 10 runs
   * - 16
     - 1
     - 99,171
     - 24,931
     - missed by 225 ps
     - 20.028
     - 545,082
     - 10 of 10 runs
   * - 18
     - 1
     - 99,171
     - 24,931
     - missed by 225 ps
     - 20.028
     - 545,082
     - 10 of 10 runs

Slot cycles are ``slot_overhead_cycles + 27,216 x subcarrier_cycles`` from the bench's figures. The
18-lane netlist is the 16-lane one byte for byte, because the lanes past the sixteenth get no
coefficient and are not built. The 8- and 12-lane
clusters hold a pass counter with a ten-stage pipeline in the frame sequencer and a five-stage one in
the lane array, 16 flip-flops that 16 lanes do not have.

At 16 lanes the netlist is also, byte for byte, the one that the RTL just before the change (commit
f8f2ed1) gives. The equivalence proof (``make equiv-cluster-frozen``) takes the 16-lane netlist and the
RTL of commit 2ac76d5 from git as the reference, with scan_en held at 0 and the reference's x as don't
care, because that RTL's channel writer still read past its queue. It proved the two equal (exit 0,
22 s), and it fails on the 8-lane netlist as it must (not equivalent at a channel memory's address
pin, exit 1). A count outside the range stops synthesis with the RTL's own message, which was seen
at 7 and 19 lanes (``mud_cluster: LANES is 7, outside the range of 8 to 18``), and the bench fails on
the same message from an assertion (``make lanes-bench LANES_COUNTS=7``). *Log excerpts*, section
*Lane counts*, holds the tools' lines.

The frame length at the top
---------------------------

The first run of the bench at 8 lanes, on the issue control before commit 75adab3, failed every run. The
sample and channel beats were taken, but no output beat left (``watchdog: no progress (samples 3072
of 3072, channel 516 of 516, symbols 0 of 384)`` in the first normal run). That issue control started
a frame every 20 cycles (``FRAME_CYCLES = 20``), so a two-pass cluster was restarted halfway through
each of its 40-cycle frames. The fusion node and the output buffer follow the valid and pair labels
and needed no change. The antenna distribution frees a sample-buffer entry 20 cycles after its issue,
after the cluster has released it (19 cycles after the issue at two passes), and needed none either.

The issue control now derives ``FRAME_CYCLES`` from ``MUD_LANES`` (``20 x ceil(16 / MUD_LANES)``, 20
without the macro) and sizes ``frame_cycle`` from it. The sign-off bench then passes at 8 and 12 lanes
(``PASS bench 15 of 15 items passed``), and the ten runs of the same bench pass at 15 lanes as well.
At 16 lanes the top synthesizes to the same netlist byte for byte with and without the change.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Bench runs passed, issue control at 20 cycles
     - Bench runs passed, issue control from ``MUD_LANES``
   * - 8
     - 0 of 10
     - 10 of 10
   * - 12
     - not run
     - 10 of 10
   * - 16 and 18
     - 10 of 10
     - 10 of 10

At two passes the radio run prints ``slot_overhead_cycles 62208``. The testbench counts a sample wait
longer than 20 cycles (one 16-lane frame) as overhead, so at 40-cycle frames the figure holds the
ordinary wait of a detector that is slower than the radio. The goal is missed by the frame length
alone: 27,216 x 40 = 1,088,640 cycles.

Conclusion
----------

Only one pass meets the slot goal, and 17 or 18 lanes build the same cluster as 16, so 16 lanes stay
the planned value. Eight lanes save 11.6% of the cells (11,515), the share of the eight lanes that are
not built, and double the slot time.

The cluster's mutants, drawn again after the change at 16 lanes, stay above the bars: 28 of 30 caught
(85% needed) and 17 of 20 in control logic (70% needed). None of the five survivors lies in the lane
array or the frame sequencer. The bench covers 99.6% of the cluster's lines and 99.2% of its branches
at 16 lanes, where the two-pass code is switched off and not counted.

Not run: layout at any count other than 16, gate-level simulation, and coverage and mutants at other
counts.
