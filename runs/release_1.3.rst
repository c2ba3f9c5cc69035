Release 1.3
===========

Release 1.3 takes ``STATUS.DRAINED`` into the RTL of the top and mends three faults of the top level that
were found by driving the released 1.2 design (its base with the metal-only ``DRAINED`` change) at its
ports and by reading its crossings. The cluster's RTL, scripts and layout are those of release 1.2. The
top was laid out again from its RTL with the scripts and settings of 1.2, at 8 threads in one build
folder; each figure names the layout or run it comes from.

A new layout, not a metal-only change
-------------------------------------

The change adds 32 flip-flops to the RTL in both clock domains and removes 8: an 11-bit status word, an
acknowledge and a request synchronizer on ``clk_core``, and an 11-bit copy, the request, the stale and
fresh flags and a narrower synchronizer on ``tck``, with a new scan order over them. The top's layout
from synthesis to the final database, views and GDS took 5 minutes beside other work (``make top-final
top-views``, ``THREADS=6``), and the cluster's final layout, which the
top reads as a block, is unchanged: its final DEF equals that of the 1.2 release runs by SHA-256
(``1ce52fb9...``). A metal-only change on the 1.2 database would have taken 32 of the 196 spare flops, a tap
search for each edit and its own sign-off configuration. The scripts, patches and sign-off configuration
of the metal-only ``DRAINED`` change stay in ``eco/drained/``, outside the build and the test command;
they run at commit 334ce5c.

The faults and their mends
--------------------------

Each test below is a run of the project's own tests of the top (``tests/bench/mud_tb.patch``, applied to
a copy of the locked bench by ``make bench-sources``). The bench takes at most 12 runs, so the three tests
run in turn in one run, ``+test=idle_tlast_status +case=zero_rho,ahead``, after ``drained``. Each test was
first run on its own against the previous top (the RTL of commit 334ce5c with the ``DRAINED`` patch) and
against this one.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Fault
     - Previous top (first lines of each failing run)
     - This top
   * - A slot whose later bundles' channel has not arrived counts as idle, so ``DRAINED`` sets,
       ``SLOT_CFG`` can be written and MBIST starts in mid-slot
     - ``irq high at output beat 48 of 96, while slot 0 was in flight``;
       ``register 014 reads 00000020, expected 00000000``;
       ``write of 00010090 to 008: pslverr 0, expected 1``;
       ``register 008 reads 00010090, expected 00010060``;
       ``register 020 reads 00000002, expected 00000001`` (MBIST busy, not pending)
     - ``begun_slot`` passes: ``STATUS`` 0, the write refused, MBIST pending in 24 reads during
       bundle 1, ``irq`` 22 ns after the last output beat, then MBIST done and ``SLOT_CFG`` written
   * - A bundle without ``tlast`` on beat 128 sets no error
     - ``register 014 reads 00000020, expected 00000022``; ``irq low with STATUS.CHN_LAST_ERR and
       IRQ_EN 2``
     - ``chn_tlast`` passes, for a missing ``tlast`` and for an extra one on beat 60
   * - The MBIST status reaches ``tck`` bit by bit, and ``rst_core_n`` clears ``FAIL`` and the memory
       number while the TAP's synchronized ``DONE`` is still high
     - ``TAP MBIST_STATUS 004 in poll 0 from rst_core_n, expected the result 15c or the reset state
       000`` at three of the four offsets (-41.2, -27.6 and -13.2 ns)
     - ``tap_status_reset`` passes: captures ``15c 000 000`` at all four offsets

The mends:

* The idle condition (``det_idle``) now also asks that the channel stream be at the first header of a
  slot, and the same condition guards ``SLOT_CFG`` (``det_en || !det_idle || !slot_cfg_valid``), so
  MBIST's start, ``DRAINED`` and the guard agree.
* ``CHN_LAST_ERR`` takes ``tlast != (beat == 128)``.
* The TAP polls the MBIST status as one 11-bit word under a four-phase handshake that it starts. The core
  side (``mud_tap_status``) loads the word on the edge that raises its acknowledge, 2 to 3 ``clk_core``
  cycles after the ``tck`` edge that raised the request, and has no reset, so that the polls go on
  through ``rst_core_n``. After a start over the TAP, bit 11 stays set until a poll that began after the
  core's acknowledge has returned (review row M1). The copy follows the core within 10 ``tck`` cycles
  instead of 2.

The skew case of the crossing, in which the synchronizers resolve at different edges, is not reachable
in simulation. ``make status-crossing`` proves on this top's ``mud_tap`` and ``mud_tap_status`` that
every word the TAP takes is one the core's status held, with each synchronizer's first stage free to
keep its old value for up to 5 extra edges and each bit of the word up to one ``tck`` cycle late
(*Verification*, section MBIST status crossing). On the TAP of commit 334ce5c the same check finds a
counterexample (``make status-crossing-previous``): a run ends with ``DONE`` and ``FAIL`` at memory 50
on the edge at which ``rst_core_n`` is asserted, ``DONE``'s first synchronizer stage takes the one, and
the next ``clk_core`` edge clears the status, so the TAP shows ``DONE`` and ``FAIL`` with memory 0.

Sign-off
--------

Both sign-off runs below ran in the development build folder, on the layouts described above, one after
the other.

The cluster's first run (``signoff run signoff/mud_cluster.toml -j 4``, 16:32 to 18:33) ran beside the
top's layout, the bench and proof work of this change and the project's flat timing. It passed 28
checks and left one open, under the pending row ``mud_cluster:mutants:run``::

   OPEN  mutants      0 of 1 items passed, 5386 s
           error run: run test=radio,case=full41,repeat=2,verilator+quiet of mud_tb passed once and then did not

The top's sign-off needs a cluster run that says PASS, so the top's first run, 4 minutes in, was
stopped, and the cluster ran again at six cores with nothing else on the machine (18:38 to 19:49):

* mud_cluster: SIGNOFF PASS, 29 passed (71 minutes). Setup +6.285 ps, hold +3.079 ps, 120.16 mW, 99,153
  synthesized cells, the figures of release 1.2; ``mutants`` caught 30 of 30 over all modules (1 other
  proved equivalent) and 20 of 20 in control logic; coverage 99.6% of lines and 99.2% of branches.

* mud_top: SIGNOFF PASS, 29 passed, ``levels`` (the cluster's run above says PASS) and ``goals`` among
  them (``signoff run signoff/mud_top.toml -j 4 --record``, 19:49 to 22:02, 133 minutes, DRC the longest
  check at 7948 s). Setup +21.363 ps, hold +6.718 ps, 513.91 mW, 27,938 synthesized cells, slot goal
  545,082 cycles, die 255,633 um2; ``mutants`` caught 30 of 30 over all modules and 20 of 20 in control
  logic, 21 of the 50 by hanging past the check's CPU-time limit; coverage 99.4% of lines and 99.0% of
  branches; the bench's 12 runs, ``gatesim`` (24 items), ``crossings`` with the new poll's waivers, DRC
  and LVS all passed. Its figures are now those of ``runs/signoff.csv``.

  The last lines of its report::

     PASS  mutants      2 of 2 items passed, 5459 s
     PASS  drc          3 of 3 items passed, 7948 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        2 of 2 items passed, 0 s
     SIGNOFF PASS mud_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Top layout
----------

The top's flow ran from synthesis with the settings of release 1.2 (final stage, single-corner timing
logs of the flow; sign-off's figures are above).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 base (base run 1.2)
     - Release 1.3
   * - synthesized cells
     - 27,864
     - 27,949
   * - placed cells other than spares, spares
     - 39,065, 1,078
     - 38,953, 1,078
   * - setup, flow at SS
     - not recorded here
     - +22.4 ps
   * - hold, flow at FF
     - not recorded here
     - +6.7 ps
   * - router violations
     - 0
     - 0
   * - final DEF, SHA-256
     - ``ca0e5fe4...``
     - ``e3158474...``
   * - SLVT share
     - 18.1%
     - 15.2%
   * - hold pads on scan-in pins
     - 13
     - 15
   * - farthest row point from a spare group
     - 26.9 um
     - 26.9 um

Project checks
--------------

Run in the same build folder on the layouts above, partly beside the top's sign-off run after its
mutation check had ended:

* Flat timing of both levels at SS and FF in both modes (``make flat-timing``): 0 failing endpoints;
  ports +12.7 ps against the mean over both levels, at ``s_axis_chn_tdata[60]`` to
  ``u_antenna_dist.chn_in_data[60]`` (release 1.2: +18.2 ps), registers +11.1 ps setup and +5.8 ps
  hold.
* SLVT share (25.8% cluster, 15.2% top), consensus round trip (8 cycles), cell kinds (0 cells of no known
  kind), the clock report, and ``make check`` (all passed).
* Equivalence of all four netlists with the RTL (``make equiv``): EQUIVALENT each.
* Netlist simulations on the final netlists (``make netlist-sims``): scan flush, four-state reset runs,
  MBIST with faults, a fault in each of the 79 memories and the TAP runs, all passed; scan share 99.430%
  of 109,205 flops (108,583 scanned; the ``tck`` chain now holds 58 flops and the ``pclk`` chain 71).
* ``make status-crossing`` on the RTL of commit e864a96, which is this release's RTL: unbounded proof
  PASS, bounded run to 140 steps PASS, cover run reached all four cases; and again from the test command
  (proof and cover, PASS in 0.4 minutes). ``make status-crossing-previous`` found its counterexample at
  step 34.
* Per-instance IR (``make ir-instances``, from 21:23 beside the top's DRC): u_cluster0 and u_cluster1 passed
  their own power and IR runs (120.16 and 120.21 mW); u_cluster2 and u_cluster3 and the judgement with the
  top's drop at the pins were stopped unfinished at 22:06, so that the release could land within the
  session. The per-instance limit of 3% per rail was judged in the release run below (worst 2.75%).

Release run
-----------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran from an empty build folder in a fresh clone of commit
d7b067e, with the lock present and nothing else on the machine (23:42 to 04:39); the ``make`` target ended with status 0. That commit's RTL
differs from e864a96 only by a comment of two lines in ``mud_top_mbist.sv`` (see After the records). The
cluster's final DEF was written at 23:47 and the top's at 23:50, and both equal those of the development
build folder above by SHA-256 (cluster ``1ce52fb9...``, top ``e3158474...``), so the comment moved
nothing in either netlist.

* mud_cluster: SIGNOFF PASS, 29 passed, with the release bars (``-j 6``, 23:49 to 01:02, 73 minutes).
  Setup +6.285 ps, hold +3.079 ps, 120.16 mW; ``mutants`` caught 30 of 30 over all modules and 19 of 20
  in control logic, the survivor being mutant 109 (write enable of operand register file 1 stuck at one),
  which *Verification* lists with the reason that no test catches it; in the development run above the
  same mutant counted as caught because its radio run hung past the CPU-time limit. Coverage 99.6% of
  lines and 99.2% of branches.
* mud_top: SIGNOFF PASS, 30 passed, with the release bars, ``levels`` and ``goals`` among them (``-j 4``,
  01:02 to 03:21, 139 minutes, DRC the longest check at 8327 s, ``mutants`` ended at 6096 s). Setup
  +21.363 ps, hold +6.718 ps, 513.91 mW, slot goal 545,082 cycles; ``mutants`` caught 30 of 30 and 19 of
  20, the survivor being mutant 102 (``triple`` loaded in every cycle in the inversion divider), listed in
  *Verification*. Coverage 99.4% of lines and 99.0% of branches. Every unmutated repeat of both levels
  passed.

  The last lines of its report::

     PASS  mutants      2 of 2 items passed, 6096 s
     PASS  drc          3 of 3 items passed, 8327 s
     PASS  levels       1 of 1 items passed, 0 s
     PASS  goals        2 of 2 items passed, 0 s
     SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

* Project's checks (``make analysis netlist-sims equiv`` after the top's run, two jobs at a time):
  flat timing passed (ports +12.7 ps against the mean over both levels, registers +11.1 ps setup at SS;
  0 failing endpoints in any mode and corner); SLVT share 25.8% and 15.2%; cell kinds 0 of no known kind;
  clock report passed; consensus round trip 8 cycles; scan share 99.430% of 109,205 flops; the netlist
  simulations (scan, MBIST, MBIST map, TAP and the three reset runs) passed; all four netlists
  EQUIVALENT to the RTL. Per-instance IR (``make ir-instances``): each cluster instance's
  own power and IR run passed (120.2 to 120.3 mW, own drop 0.742% VDD and 0.679% VSS against 0.8%), and
  with the top's drop at each instance's pins the worst rail is 2.75% of 3% at 1.25 x peak (u_cluster0
  VDD and u_cluster2 VSS; 1.2: 2.75%).

  ::

     instance     net       top      own      sum  at 1.25 x   limit
     u_cluster0   VDD   9.18 mV  4.68 mV 13.86 mV  17.32 mV  2.75% of 3%  pass
     u_cluster2   VSS   9.56 mV  4.28 mV 13.84 mV  17.30 mV  2.75% of 3%  pass
     ir instances: pass

  The top's IR picture ``runs/ir_mud_top.png`` is the one that this run wrote (generated by
  ``scripts/ir_instances.py``); those of the four instances are unchanged.
* Hand-off folders: ``make handoff`` in the release run's build folder wrote both, their manifests naming
  commit d7b067e without local changes and each level's release sign-off PASS
  (``handoff/mud_cluster/MANIFEST.json`` ``af33a79f...``, ``handoff/mud_top/MANIFEST.json``
  ``3de2b45f...``). They stay in that build folder and are not committed. The earlier folders in the
  development build folder name commit 9570564 with local changes (``069d2459...`` and ``167e0d2e...``).

Every part of the release run passed, so release 1.3 is commit d7b067e, tagged v1.3.

Reviews
-------

A review of the plan of this change, given only the requirements and the plan, worked cases through the
idle condition, the ``tlast`` rule and the status poll, and found the faults M1 to M4 of *Design review*.
The plan was then changed (the core side of the poll lost its reset, and bit 11 its early clear), and a
second review of the poll as changed found M5 to M10. M5, a TAP start dropped while an APB-started run is
busy, is a rule of the design that predates the poll; it and the power-up order are stated in *Test
access* and listed among the known weaknesses, not changed.

What did not run
----------------

* The test command was not run by hand at this release. The continuous-integration run of the landing of
  commit f77875f, which runs it, passed in 1632 s; its printed part is not kept here.
* A stopped ``tck`` across the end of a run is not simulated, and the capture after a two-bit
  instruction scan was run on this top only.
* The lane-count bench (``make lanes-bench``) was not run; the RTL of the clusters is unchanged.

After the records
-----------------

The sections *Memory faults*, *Figures* and *Resets* of *Verification*, which the edit that added the
run ``idle_tlast_status`` had removed, were put back after the runs tables with their release 1.2 text,
which the locked bench still bears out (the six faulted runs and their memories, the 30,000-cycle window,
the one-frame wait and the reset lengths were read again in ``tb/mud_tb.sv``). The comment above the
result registers in ``mud_top_mbist.sv`` was rewritten to say what they now serve, in the same two lines,
so that no line number of the RTL moves. Neither change touches logic; no synthesis, layout or sign-off
ran for them before they were committed.
