Design review
=============

The plan that the specification now holds was reviewed before design work by
working concrete cases through it and recomputing its budgets, with only the
requirements and the plan at hand. Each finding is a fault shown by a failing
case. R1 to R11 are the findings of that review, and the plan was changed
where a fix is given. S1 to S5 are later cases on mode changes, resets and
number ranges, settled in the specification in the same way. C1 to C6 come
from a review of the changes that the first layouts brought (number formats,
size and outline, per-slot storage, consensus loop), made in the same way
with only the requirements and the specification at hand. F1 to F6 come
from a review of the first full pass (layouts, run records, constraints,
floorplans and sign-off configurations read, not run). G1 to G8 come from a
review of release 1.0 (its records, constraints, configurations, known
weaknesses and pictures read, and one ``make signoff`` from an empty build
folder run), and H1 to H5 from a review of the plan of release 1.1 against the
design. K rows come from a review of the top's clock gates as the
specification lists them, given only the requirements and that plan. P1 and
P2 come from a review of release 1.1, Q1 to Q4 from a review of the plan of
release 1.2, and D1 to D5 from a review of the plan of the ``STATUS.DRAINED``
change (the bit, its set condition, the patch and the metal-only scheme),
given only the requirements and that plan; the make targets and sign-off
configuration that cover D2 to D5 are those of ``eco/drained/``, which run
at commit 334ce5c. M1 to M4 come from a review, given
only the requirements and the plan, of the change that took ``DRAINED`` into
the RTL of the top, counted a begun slot as busy, flagged a missing channel
``tlast`` and carried the MBIST status to ``tck`` as one word, and M5 to M10
from a second review of the status poll as the first review left it.

A covering test named as a bench run is a run of the top-level testbench,
given by its ``+test`` and ``+case`` arguments as *Verification* lists them. A
test or run marked planned has not been made yet. Sign-off checks named below
ran in the whole sign-off runs that *Runs* records (sections *Last whole runs*
and *Closure*).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covering test or run
   * - R1
     - Frames were started only by a new subcarrier. The last subcarrier of a
       slot needs five more frames for its solves and no subcarrier comes to
       start them, while the next slot's channel is refused, so every slot end
       deadlocks. A gap in the sample stream parks subcarriers in the same way.
     - serious
     - Frames run back to back during detection, with the matched-filter
       cycles left empty when no subcarrier is issued, so empty frames drain
       the last subcarriers.
     - Bench runs ``holds`` on ``slots`` (samples stopped mid-symbol and at
       the end of a slot), and ``stalls`` on ``slots`` and on
       ``rho_change``, checked against the model.
   * - R2
     - Three serial phases a slot held the samples off for about 31,700
       cycles at every slot start, a backlog of about 1,230 subcarriers
       (1.9 Mbit) that took about 111,000 cycles to drain. A throughput figure
       measured with an always-ready source never shows it.
     - serious
     - 64 physical bundle slots with a mapping and a free list. The next
       slot's channel is loaded and inverted while the current slot is
       detected, and the Gram matrix moves into the inversion engine. The
       remaining hold-offs are stated in the specification.
     - Bench run ``radio`` on ``full41`` with ``+repeat=2`` (two 41-bundle
       slots, samples at the radio rate across the boundary, the second slot's
       channel sent during detection and held off after 23 bundles), which
       prints ``slot_overhead_cycles``, and ``workload`` on ``full41``. The
       slot goal of ``mud_top`` in sign-off.
   * - R3
     - The output buffer read the gains at output time from a memory that the
       next slot rewrites. With the demapper's ready held low at a slot's end,
       the last bundles left with the next slot's gains.
     - serious
     - A physical bundle slot is freed only after the output buffer has sent
       the last beat that uses it.
     - Bench run ``holds`` on ``slots`` (``m_axis_sym_tready`` low across the
       boundary of slots 1 and 2) and ``radio`` on ``full41``, every beat's
       gain checked against the model.
   * - R4
     - MBIST started over the TAP during detection took the memories from live
       traffic, and Test-Logic-Reset did not stop the ``clk_core`` engines.
     - serious
     - MBIST starts only while the issue control is idle and holds both
       stream readies low. A run started from the TAP is aborted by a
       synchronized level when the TAP leaves the MBIST instruction or enters
       Test-Logic-Reset. The start condition is made exact by S1.
     - Bench run ``mbist`` on ``slots`` (an APB request during detection, and
       a run started from the TAP and cut by ``trst_n`` while busy). On the
       final netlists, ``make netlist-tap`` aborts a TAP-started run by five
       TMS ones, by ``trst_n`` and by loading IDCODE, and drops a pending
       request in the same three ways, and ``make netlist-mbist`` checks that
       both stream readies stay low while MBIST is busy.
   * - R5
     - TDO launched on the falling edge of ``tck`` cannot meet a 10 ns output
       budget at 50 MHz against the next rising edge. Timing it against the
       next falling edge gave the board no time while it showed 9.5 ns of
       slack.
     - serious
     - TDO is launched on the rising edge and timed against the next rising
       edge with the full 10 ns. The deviation from IEEE 1149.1 is stated in
       the integration notes, because the TAP is embedded and the chip's TAP
       network samples TDO on the rising edge.
     - Sign-off slack of ``tdo`` in func mode (``mud_top``), and
       ``make netlist-tap`` on the final netlist: a two-device chain (this TAP,
       then a bypass model) reads IDCODE.
   * - R6
     - A two-flop release of ``trst_n`` held the TAP in Test-Logic-Reset for
       two more ``tck`` edges, so a TMS sequence sent right after ``trst_n``
       rose ended in Run-Test/Idle and IDCODE was never read.
     - minor
     - ``trst_n`` resets and releases the TAP controller directly. Its
       flip-flops are left off the scan chains, because no ASAP7 scan
       flip-flop has an asynchronous reset.
     - Bench run ``resets`` on ``slots`` (IDCODE read from the ``tck`` cycle
       after ``trst_n``, which cut a shift) and ``mbist`` on ``slots``. The
       same on the final netlist in ``make netlist-tap``.
   * - R7
     - The inverse's block exponent had no storage, because four rows of 16
       mantissas fill the inverse memory's depth exactly.
     - minor
     - A register array of exponents in each cluster, indexed by physical
       bundle slot. Each cluster applies its own exponent before it forms
       ``w``. S3 adds the layer shifts beside it.
     - Bench run ``normal`` on ``scales`` (bundles 0 and 1: channel scales
       2^9 apart between clusters and moving by 2^3 or 2^9 between bundles).
   * - R8
     - The bump array alternates the rails in both directions, so each bump
       feeds 5,000 um2, twice the area behind the measured drop that the
       sign-off notes give (1.3% at 1.6 W/mm2). Scaled, the top's share would
       not carry the memories alone.
     - serious
     - The 2.0% and 1.0% split is kept. An IR trial on the empty floorplan,
       with the real bump array, sizes the M8 and M9 mesh before placement,
       and the split is revisited, with its 3% sum, once both levels have
       measured drops. M8 and M9 carry power alone and can be wide.
     - IR trial on the empty floorplan of both levels (*Runs*, section *IR
       trial*), the sign-off ``ir`` check of each level and ``make
       ir-instances`` for all four cluster instances (*Runs*, section *First
       full pass*).
   * - R9
     - The kit's macro Liberty charges 1.345 pJ on every clock edge of every
       size, so sign-off would count 3.77 mW per 256x128 and 7.5 mW per
       register file, 2.3 times the requirements' figure, and the macro power
       setting can only add to it.
     - serious
     - Run-time copies of the macro Liberty files without internal power,
       made by a committed script, and the macros' power set to the
       requirements' full-access estimates for every instance.
     - Sign-off ``power`` check of each level: macro power of 45 mW a cluster
       and 196 mW in all, shown in the specification and the run records.
   * - R10
     - The locked cell limit is twice the estimate, so the size check allows
       three times it (216,000 in a cluster), above the build machine's
       capacity of about 110,000 cells a level.
     - serious
     - Not changed in the limits, because synthesis settings alone move the
       count by half. The specification states the capacity bound and the
       requirements' remedy, a lane count below the range.
     - Cell count of the first synthesis of each level (*Runs*, section
       *First synthesis at full size*), and the sign-off ``size`` check of each level.
   * - R11
     - The outline assumed 0.10 um2 a cell. With a sixth of the cells being
       scan flip-flops of 0.36 um2, the rest would have to be smaller than a
       NAND2.
     - minor
     - The outline is derived at 0.14 um2 a cell, about 235 x 168 um a
       cluster and a die of about 562 x 356 um, and recomputed from the first
       synthesis.
     - Utilization measured by the project's floorplan check (``make check``)
       at every placement since the first layout.
   * - S1
     - An MBIST run started between slots, as soon as issue is idle,
       overwrites the next slot's channels, inverses and gains that were
       loaded ahead, and the output vectors still waiting for the demapper.
       The next slot is then detected from test patterns.
     - serious
     - After a request the detector finishes every slot whose channel has
       begun to arrive and refuses the first header of the next slot. MBIST
       starts only when all 64 physical slots are free and the output buffer
       is empty.
     - Bench run ``mbist`` on ``slots`` (request at half of slot 0 with
       slot 1 loaded and slot 2's channel offered, no stream moving while
       busy, slot 0 again after MBIST).
   * - S2
     - A write to ``RHO`` mid-stream reached the solves at once, while the
       inverses of the bundles already loaded had been computed with the old
       value a slot ahead. Those bundles mixed an old inverse with new solves
       and dual updates.
     - serious
     - ``rho`` and ``gamma`` are taken for each physical bundle slot when its
       header is accepted, and that bundle's inverse, ``s_b``, solves and
       dual updates use them.
     - Bench run ``normal`` on ``rho_change`` (``RHO`` and ``GAMMA``
       written before a chosen header of the next slot, with earlier bundles
       of that slot loaded), and ``stalls`` on the same case.
   * - S3
     - One exponent for the whole inverse and none for the matched filter
       fail when the layers have unequal powers. With Gram diagonals of 800
       and 1, a 256-QAM level of 13 on the weak layer came out as 15.2.
     - serious
     - Each cluster stores every layer's column with its own shift ``s_u``
       per cluster, bundle slot and layer, scales the inverse per bundle
       before the sweep, and shifts the matched filter by ``t`` per cluster
       and bundle slot, as *Detection algorithm and number formats* gives.
     - Bench run ``normal`` on ``scales`` (bundles 2 and 3: Gram diagonals
       800 to 1, layer 0 at level 13). The model's per-layer error figures in
       *Bit-accurate model and test cases*, section Error figures.
   * - S4
     - The asynchronous assertion of a reset reaches the synchronously reset
       flip-flops at an arbitrary time, so ``tvalid``, the readies, the
       clock-gate enables and ``pready`` can go metastable in the cycle that
       the reset arrives.
     - serious
     - Each reset synchronizer's output passes two further flip-flops
       without asynchronous reset before any logic uses it. Their two cycles
       are counted in each reset's minimum length.
     - Bench run ``resets`` on ``slots`` (all three resets at their minimum
       length from a random state, ``presetn`` and ``rst_core_n`` alone in each
       ``pclk`` cycle of a read).
       Sign-off ``crossings`` check. The four-state simulation in which no
       control output is unknown after reset: planned.
   * - S5
     - After ``rst_core_n`` alone the streams had no defined restart point.
       The senders continue mid-slot, mid-bundle or mid-subcarrier while the
       detector counts from zero, so beats land in the wrong positions
       without any error.
     - serious
     - Both senders drop their pending beats when ``rst_core_n`` is asserted
       and restart at the first beat of the same slot.
     - Bench run ``resets`` on ``slots`` (``rst_core_n`` in mid-traffic with
       the next slot partly loaded, restart of both senders at the first beat
       of the slot, beats offered in the first cycle after the reset).
   * - C1
     - Layers 0 to 29 dB apart, strongest coefficient 30,000, 30 dB per-antenna
       SNR on the strongest layer and ``rho`` 20 to 30 dB below the mean layer
       power. Rounding ``m''`` and ``q`` to 12 bits at the LSB ``2^t`` with a
       margin of 9 bits above the strongest layer costs every layer 3 to 4 dB
       against floating-point ADMM (layer 7 from 17.1 to 13.1 dB), and up to
       5.3 dB when one cluster is ``2^9`` weaker.
     - serious
     - Fixed. The shift ``t`` is set from the largest weighted row sum of
       ``G'`` in the bundle, which the inversion engine forms, instead of a
       constant margin. The numerics give the derivation that no ``m''`` can
       overflow. The loss is now 0.2 to 1.1 dB per layer. With one cluster
       ``2^9`` weaker, layers 6 and 7 still lose 3.5 and 2.3 dB, which comes
       from the rho term of ``q`` (C5).
     - The model's accuracy run ``python3 -m model.reference --part layers``
       (*Model*, section *Layers far apart*), and every bench case on the new
       shift.
   * - C2
     - The specification still gave 72,000 and 30,000 cells, a 235 x 168 um
       cluster, a 562 x 356 um die, 20 um channels and a 7-cycle loop, while
       the design is about 96,000 and 33,000 cells, and the loop 8 cycles.
     - serious
     - Fixed. The specification gives the measured sizes, the outline derived
       from the netlist (272.2 x 191.2 um cluster, 636.3 x 401.8 um die) and
       the 8-cycle loop.
     - *Runs*, section *Layout after the timing fixes*.
   * - C3
     - The per-slot storage was given as 2,816 bits a cluster, while the slot
       parameters hold 77 bits a slot. Four bits would hold ``s_u`` (-10 to 5).
     - minor
     - Fixed in the specification (77 bits a slot, 4,928 flip-flops). The
       narrower ``s_u`` is not taken, because the 512 flip-flops it saves do
       not move the cluster's size class.
     - *Runs*, section *Layout after the timing fixes* (register counts).
   * - C4
     - ``RHO = 0x001F0000`` (``rho`` zero, exponent 31), no noise, channel
       maximum 1,500. The second term of ``t`` is taken although the mantissa
       is zero, so ``t`` is 15 instead of 9, ``m''`` is near zero and the first
       solve is lost.
     - minor
     - Fixed in the model and the RTL: the term applies only when
       ``RHO_MANT`` is not zero.
     - Bench run ``normal`` on ``zero_rho`` (``RHO = 0x001F0000``, no noise),
       whose generator checks that a wrongly taken term would raise ``t``.
   * - C5
     - With layers 29 dB apart and ``rho`` 3 to 10 times the mean layer power,
       the rho term of a weak layer saturates ``q`` in 2 to 9% of values, and
       with a zero-channel cluster and ``rho`` of ``2^21`` or more ``t`` clamps
       at 31.
     - minor
     - Open. The usable range of ``RHO`` is to be stated, or the term bounded
       by the weakest layer's shift.
     - Not covered. The weak-cluster case of C1 shows the saturation (5,752 of
       36,864 values of ``q``).
   * - C6
     - The specification did not say where the top keeps each slot's ``rho``
       for ``s_b``. Reading the live register when the Gram diagonals arrive
       would mismatch the inverse after a ``RHO`` write.
     - minor
     - Fixed. ``s_b`` is formed when the slot's header is accepted and kept
       in the gain memory, as the specification now states.
     - Bench run ``normal`` on ``rho_change``.
   * - F1
     - The channel writer's three-entry queue was read with a two-bit head
       pointer. Code 3 read past the end of the array, simulation gave X
       there, and equivalence took the reference's X as don't care, so the
       proof said nothing about those reads.
     - minor
     - Fixed in the RTL: the head select reads entry 0 for code 3, which scan
       can shift in but reset never reaches. An assertion shows that neither
       pointer reaches code 3 in operation. The fix removed 606 synthesized
       cells.
     - The assertion in every bench run, and ``make equiv`` on the new
       synthesized and final netlists of both levels.
   * - F2
     - A cluster grew from 99,759 synthesized to 126,243 placed cells, and a
       quarter of the placed cells had no recorded cause, which could hide a
       repair that fights the constraints.
     - minor
     - Counted by kind at both levels. Setup repair, not hold repair, is the
       bulk (68% of the cluster's growth, 48% at the top). Hold repair is
       23% and 34%, most of it on scan-chain hops between flops whose clocks
       part high in the tree, so no hold constraint is weakened. Restitching
       the chains by clock leaf after the tree is the next step and is not
       made yet.
     - ``make cell-kinds`` (*Runs*, section *Placed cells by kind*).
   * - F3
     - The 19.44 um mid-height channels exceed the 12 um bound on plain
       channels unless they hold cells. A floorplan that kept their rows but
       placed nothing there would have passed unnoticed.
     - minor
     - The floorplan check finds every channel between macros, blocks and
       the core edge at both levels and fails a channel over 12 um that holds
       no placed cell, and any channel without rows over 12 um.
     - ``make check``, seen to fail on a copy of the top with its
       mid-height channels emptied (*Verification*, section on the
       project's own checks).
   * - F4
     - The fresh-clone rehearsal of the test command dated from before the
       last grid and test changes.
     - minor
     - Rerun in a fresh clone with an empty HOME at the release commit,
       whose layouts are the closure run's: 13 passed, 0 failed.
     - Fresh-clone run of ``make test`` (*Runs*, section *Release 1.0*).
   * - F5
     - The requirements' size parameter (lanes, 8 to 18) was missing from the
       RTL.
     - serious
     - ``LANES`` on ``mud_cluster``, checked at elaboration, sets the lane
       array, the frame sequencer and the vector unit. Below 16 lanes each row
       is taken in two passes and a frame takes 40 cycles. At 16 lanes the
       synthesized netlist equals the frozen one byte for byte.
     - Equivalence of the 16-lane netlist with the frozen RTL, and bench runs
       at 8, 12, 16 and 18 lanes (*Runs*, section *Lane counts*;
       ``make lanes-bench``).
   * - F6
     - The top's levels check did not accept the cluster's run, so the top's
       sign-off drop left out the clusters' power.
     - serious
     - The two runs had started together. A run empties its folder first, so
       the top found no cluster report. ``make signoff`` now runs the top
       only after the cluster.
     - The top's sign-off ``levels``, ``power`` and ``ir`` checks in the
       closure run (*Runs*, section *Closure*).
   * - G1
     - The top had no clock gates although the requirements ask for full scan
       and clock gating, and its 8,842 flip-flops were clocked in every cycle
       while most banks load a few cycles a frame.
     - serious
     - Every top bank that loads in fewer than half the cycles of a frame is
       gated, 76% of the top's flip-flops behind 96 gates (*Margarite-MUD
       specification*, section Clock gates at the top).
     - Every bench run, equivalence of the top, and the top's sign-off
       ``power`` check (*Runs*, sections *Clock gating at the top* and
       *Release 1.1*).
   * - G2
     - The cluster's input ports closed at +0.1 ps, because the port
       registers' clock branch runs early at SS and late at FF against the
       mean that the budgets count from.
     - serious
     - Three attempts, each judged in one sign-off timing session: delay-cell
       padding, the restitched layout with the earlier padding, and a higher
       setup margin in the routed ECO. The second is kept (+2.8 ps setup,
       +3.5 ps hold); the goal of +10 ps is not met and stays listed.
     - Sign-off ``slack`` at the cluster (*Runs*, section *Port margins*).
   * - G3
     - Flat timing printed channel-stream port paths at -5.7 ps that it did
       not judge, and the chip's tree is balanced against every register.
     - serious
     - Flat timing judges every top port path against the mean over both
       levels and against the top's own, and fails on a negative one. The
       top's routed ECO balances its registers against the clusters' and
       repairs to a 15 ps setup margin.
     - ``make flat-timing``, seen to fail on release 1.0 and on a raised
       port budget (*Verification*, section Flat timing).
   * - G4
     - Two 10.5 um top channels held rows without the regular tap grid.
     - minor
     - The rows are taken out of those channels. The floorplan check fails a
       row channel under 14 um and a row segment without a tap cell.
     - ``make check``, seen to fail on the floorplan of release 1.0.
   * - G5
     - Cluster mutants 104 (``bist_done`` early) and 106 (inverse rows
       rebuilt) survived, though both change what the cluster's ports show.
     - minor
     - The specification states the cluster's MBIST handshake and bundle
       schedule at its ports, and two bench monitors check them.
     - The cluster's mutant draw, and the two deliberate test faults
       (*Verification*, section Cluster monitors).
   * - G6
     - Hold repair padded 3,935 scan-in pins a cluster and 467 at the top,
       because the chains were stitched before the clock tree existed.
     - minor
     - The chains are ordered again after the tree, depth first through it.
     - ``make cell-kinds`` (*Runs*, section *Release 1.1*).
   * - G7
     - The test command took 49 minutes against the 30-minute aim.
     - minor
     - Its independent steps run side by side at pinned thread counts.
     - Fresh-clone run of ``make test`` at the release commit.
   * - G8
     - The release run of 1.0 was repeated on a used build folder.
     - minor
     - Release 1.1 is judged by one run from an empty build folder.
     - The release run (*Runs*, section *Release 1.1*).
   * - H1
     - Delaying the cluster's input-port clock makes FF hold worse, because
       the branch is late there, and the hold repair that follows costs more
       setup than the delay gives.
     - serious
     - No delay is added to that branch. A change is kept only when the worst
       input setup at SS and hold at FF both improve in one session.
     - As G2.
   * - H2
     - The gain unit's memory read register also serves the output buffer's
       gain reads, so a gate on the gain job's condition alone would send
       bundles with stale gains.
     - serious
     - Each bank is gated on its load condition over every reader.
     - The locked bench's gain checks in every run.
   * - H3
     - The channel-stream data bits fail in the flat view, which a fix of
       ``tvalid`` alone does not touch.
     - serious
     - As G3: every port path is judged flat, and the balance and ECO margin
       lift all of them.
     - ``make flat-timing``.
   * - H4
     - The fusion node loads in 12 of 20 cycles and the antenna
       distribution's input registers in every cycle, so a fixed gated share
       could not be met under the rule.
     - minor
     - The rule is the load rate, and the goal is the power figure.
     - The top's sign-off ``power`` check.
   * - H5
     - Restitching alone removes at most about 3,500 cluster cells, so
       124,500 placed cells was out of reach.
     - minor
     - The goal is 125,000.
     - ``make cell-kinds``.
   * - K1
     - The gated output register must not take its enable from
       ``m_axis_sym_tready``, a port, yet a registered copy of ``tready``
       would load over a beat that was never accepted when ``tready`` falls
       one cycle after a transfer. The table did not say which was meant.
     - serious
     - The RTL already loads a beat only while the register is empty, so
       ``tready`` reaches only the valid flop and beats are at least two
       cycles apart. The table now says so.
     - Bench runs ``stalls`` and ``holds`` (``m_axis_sym_tready`` held low
       and toggled, every beat checked against the model).
   * - K2
     - The diagonal queues' 1,096 flops are not a multiple of the 32 entries,
       so 8 flops in that row are not entry data.
     - minor
     - Not settled in this release: the table's row is counted from the
       synthesized netlist, and the 8 flops were not named.
     - Listed; the bench's gain checks cover a wrong pop.
   * - K3
     - The job's scale shares the scale table's gate, whose only load
       condition given is a bundle scale.
     - minor
     - Not settled in this release beyond the bench: a job whose scale did
       not load would give wrong gains, which the locked bench checks.
     - Bench runs ``normal`` on ``scales`` and ``radio`` on ``full41``.
   * - K4
     - The memory test controller and the configuration registers load
       rarely but stay ungated without a reason that holds.
     - minor
     - Left ungated in this release and listed as a known miss (about
       0.25 mW).
     - None.
   * - K5
     - Per-entry gates on rarely loaded banks (58 of the 96 gates) may draw
       more clock power than one gate with a write decode.
     - minor
     - Not changed: the top's logic and clock tree at peak are 41% below
       release 1.0, against the goal of 15%.
     - The top's sign-off ``power`` check.
   * - K6
     - The output buffer's read data gave no load cycle, while the gains
       need the read two cycles later.
     - minor
     - The gains load from the gain row when it is valid, as their row says.
     - Bench output checks against the model in every run.
   * - K7
     - The plan's estimated bank sizes differ from the table, and 23.4 mW is
       14.9% below 27.5 mW.
     - minor
     - The table, counted from the netlist, is the reference. The goal stays
       at 23.4 mW as stated for the release.
     - None.
   * - P1
     - Neither level holds a spare cell, so a functional fix found once the
       base masks exist needs a new base and a whole sign-off.
     - serious
     - Spare groups in both bases of release 1.2 (*Spare cells* in the
       specification), proven by the metal-only ``STATUS.DRAINED`` change.
     - ``make check`` (spare reach and count), and the change's whole
       sign-off run (``signoff/mud_top_drained.toml``) with its ``frozen``
       check.
   * - P2
     - The cluster's port setup goal of +10 ps stood missed at +1.0 ps after
       three attempts that did not try building the port registers' clock
       branch to track the mean.
     - serious
     - The branch step found no port leaf below the mean depth and added
       nothing; on sign-off's parasitics the port leaves lie within -9.3 to
       +2.5 ps of the mean, and the derate on the insertion delay is the
       larger loss. Trimming the input hold pads to LVT on extracted wires
       raised setup to +6.3 ps (hold +3.1 ps). The goal stays pending.
     - Sign-off ``slack`` sessions on each attempt's final cluster layout.
   * - Q1
     - A dont_touch spare flop stops the tree builder, so a base whose
       spares are all dont_touch stops at the clock tree stage.
     - serious
     - Spare flops are fixed but not dont_touch, and hang on the ungated
       ``clk_core`` tree with D, SI and SE tied low. Gates, buffers and ties
       are dont_touch.
     - The clock tree stage of both levels, and sign-off's ``clocks``,
       ``constrained`` and ``crossings`` checks in the whole runs.
   * - Q2
     - Spare flops off the chains fail the scan checks, and a change that
       wires only data and clock leaves its new flops unscanned.
     - serious
     - The floorplan and scan check and the scan share exempt unused spare
       flops by the prefix ``spare_`` and an exact count, per level and for
       the change. The change stitches its three flops into one top chain.
     - ``make check``; ``make scan-share`` and the scan flush on the
       change's netlist (``make drained-netlist-sims``).
   * - Q3
     - Sixty groups a cluster would break the placed-cell goal of 125,000.
     - serious
     - Groups on a grid of at most 40 um pitch (26 in a cluster, 49 at the
       top), counted as a kind of their own and left out of the placed-cell
       goals.
     - ``make cell-kinds``.
   * - Q4
     - An interrupt at the end of a slot cannot pace the next slot's
       configuration, because the next slot's headers are already in.
     - serious
     - The change is ``STATUS.DRAINED``, set when the detector becomes idle,
       which serves the reconfiguration sequence of the integration notes.
     - Bench run ``drained`` on ``ahead`` of the project's own runs.
   * - D1
     - ``DRAINED`` marks the change to idle. A clearing write that lands after
       the drain leaves the bit at zero while the detector stays idle, so
       firmware that clears and then waits can wait for ever.
     - serious
     - The integration notes clear the bit while the last slot of the old
       format is still in flight, and tell firmware that cannot be sure of
       that order to read ``FREE_SLOTS`` after stopping the senders, since 64
       is all that ``SLOT_CFG`` asks.
     - None beyond the documented sequence. The bench run ``drained`` clears
       the bit before the drain. No run starts the sequence with the
       detector already idle.
   * - D2
     - Spare gates and ties are dont_touch, which bars reconnecting their
       pins, so the change would stop at its first edit.
     - minor
     - The metal-only stage lifts dont_touch on each spare and tie net for
       its edit and sets it again.
     - The change's metal-only stage (``make drained-final``).
   * - D3
     - An OR of the new bits into the D inputs of ``reg_irq`` and
       ``reg_rdata[5]`` without the reset and the access strobe differs
       from the patched RTL in a reset and after a read.
     - minor
     - The patch gates the interrupt term with the core reset and the read
       term with the access strobe and both address decodes.
     - Equivalence of the change's final netlist with the patched RTL and
       its synthesis (``make equiv-drained-final``, sign-off ``equiv``).
   * - D4
     - The three new registers keep their spare names and store the
       complement, which name matching cannot pair.
     - minor
     - Against the patched RTL the project's proof gave no answer (exit 2).
       The change's final netlist is proved against the patched RTL's
       synthesis instead, with registers free, which passes. Sign-off's
       ``equiv`` compares the same pair and passes.
     - ``make equiv-drained-final`` and sign-off ``equiv`` of the change.
   * - D5
     - After the change, three spare flops are on a chain, so the base's
       exact count of unused spares fails, and one chain is three flops
       longer with its inversion reversed.
     - minor
     - The change's scan checks expect three fewer unused spares, and the
       flush reads each chain's length and polarity from the change's
       netlist.
     - ``make drained-netlist-sims`` (scan flush and scan share).
   * - M1
     - The TAP's copy of the status follows the core by a count of ``tck``
       edges. After a wait with ``tck`` stopped, a scan that captures at the
       third edge shows ``BUSY`` although the run has ended. After a start
       over the TAP, a two-bit instruction scan can capture the last run's
       ``DONE``, ``FAIL`` and memory with bit 11 clear, which reads as the new
       run passed.
     - serious
     - Bit 11 stays set after a start until a poll that began after the
       core's acknowledge has returned. *Test access*, section TAP, gives
       the latency in ``tck`` cycles and asks for 10 cycles in Run-Test/Idle
       after a wait with ``tck`` stopped.
     - Bench run ``idle_tlast_status`` (a TAP start after a failed run, then
       a two-bit instruction scan and the capture). The stopped ``tck`` is
       not simulated.
   * - M2
     - In the plan as reviewed, ``rst_core_n`` reset the core side of the
       status poll. A short reset in mid-poll sets the poll into a rhythm in
       which the TAP acts on stale acknowledges, and if ``clk_core`` then
       stops just after a load the TAP can take a mixed word.
     - minor
     - Nothing in the core side of the poll is reset. The acknowledge is the
       synchronized request registered once more, so the polls go on through
       a core reset and return the reset state.
     - ``make status-crossing``, with ``rst_core_n`` at any time, and bench
       runs ``mbist`` and ``idle_tlast_status``.
   * - M3
     - At power-up with ``clk_core`` stopped, the TAP can take a word that
       the core never loaded.
     - minor
     - *Test access* gives the copy as unknown until ``clk_core`` has run
       while the TAP was in Test-Logic-Reset, which the resets already ask.
     - None beyond the documented order, which the four-state netlist run
       applies.
   * - M4
     - A channel sender that has lost the framing leaves the detector in a
       begun slot, so ``DRAINED``, ``SLOT_CFG`` and a pending MBIST wait.
     - minor
     - *Margarite-MUD interface*, section Channel estimates, says so.
     - None.
   * - M5
     - A start over the TAP while an APB run is busy, or while ``clk_core``
       is in reset, is acknowledged and dropped, so bit 11 clears and the
       TAP can take the APB run's result, or an idle word, as its own run's.
     - moderate
     - None in the design, whose rule that a request made while another is
       pending or busy is ignored predates the poll. *Test access*, section
       Running MBIST, says so and asks for ``BUSY`` and ``DONE`` to be read
       before a start over the TAP.
     - None.
   * - M6
     - An APB start and a TAP start in the same ``clk_core`` cycle have no
       stated outcome.
     - minor
     - *Test access* states it: one run, owned by APB.
     - None.
   * - M7
     - A two-bit instruction scan reaches the capture of ``MBIST_STATUS`` at
       the eleventh edge after Test-Logic-Reset, not the twelfth.
     - minor
     - Corrected. The first poll returns by the fifth edge.
     - ``make status-crossing`` (a take after a TAP reset).
   * - M8
     - The poll's counts in ``tck`` cycles hold only while ``clk_core``
       answers within a ``tck`` cycle, about 170 MHz at 50 MHz ``tck``.
     - minor
     - *Test access* states the condition.
     - ``make status-crossing`` assumes at least 8 ``clk_core`` edges
       between two ``tck`` edges.
   * - M9
     - The resets may come in any order, and a TAP that leaves
       Test-Logic-Reset before ``clk_core`` runs can take a word that the
       core never loaded.
     - minor
     - *Test access* asks for the TAP to stay in Test-Logic-Reset until
       ``clk_core`` runs, and gives the copy as unknown until then.
     - None.
   * - M10
     - Bit 11 after a start that the TAP ignores is not stated.
     - minor
     - *Test access* states that such a start changes nothing.
     - None.
