Clock gating at the top
=======================

Commit 39f77bd puts clock gates ahead of the top's register banks that load in fewer than half the
cycles of a frame, as listed in *Margarite-MUD specification*, section Clock gates at the top. The
top was synthesized and laid out to its final stage in a build folder of its own, with copies of the
cluster's views, GDS and final database from the last full build (the cluster was not rebuilt). A
second layout from the same inputs gave the same timing and power figures. On that layout only
sign-off's power check was run. Its timing, IR, DRC and the other layout checks were not run, so
the timing figures below are the flow's own.

Results
-------

The gates leave the flip-flop count as it was and remove the load multiplexers of the gated banks,
so synthesis gives 5,400 cells fewer. Logic and clock-tree power at peak fall by 41%, against the
goal of at least 15% (at most 23.4 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Commit 39f77bd
   * - synthesized cells
     - 33,319
     - 27,875
   * - flip-flops, gated
     - 8,842, none
     - 8,842, 6,747 (76%) behind 96 gates
   * - logic power at peak
     - 21.5 mW
     - 13.1 mW (sequential 5.7, combinational 7.5)
   * - clock-tree power at peak
     - 6.0 mW
     - 3.2 mW
   * - SRAMs at peak (estimate)
     - 17.1 mW
     - 17.0 mW
   * - hold buffers at the top
     - 2,867
     - about 7,500
   * - worst setup, worst hold
     - sign-off +12.5 ps, +6.5 ps
     - flow +2.5 ps, +7.4 ps
   * - router DRC
     - 0
     - 0

The power figures come from the power check (``--only power``) on the final layout, at SS, with the
activity of the workload run's peak window. The check printed:

.. code-block:: text

   PASS  power        5 of 5 items passed, 315 s
   figures: power_mw=33.343

Its report gives 3.182 mW for the clock network, 5.673 mW sequential, 7.459 mW combinational and
17.028 mW in macros.

The run counted no cluster power, so its total is the top's own. By the instance table, the 1,450
ungated flip-flops of the fusion node draw 3.0 mW and the 3,204 of the gain unit, nearly all gated,
0.19 mW. The 96 gates draw 0.11 mW together.

Hold repair and port setup
--------------------------

Every gated bank hangs one gate and one buffer below the branch that feeds the port registers and
the fusion node. In the flow's final timing, the latency reference of the input ports is a gated
register at 516.7 ps and the channel-stream port register is clocked at 458.9 ps, so the worst path,
``s_axis_chn_tdata[71]`` to ``u_antenna_dist.chn_in_data[71]``, keeps +2.5 ps and carries six hold
buffers:

.. code-block:: text

     2.6  516.7 ^ u_issue_ctrl.inverse_ready[239]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   355.0  871.7 v input external delay
     0.0 1131.2 v u_antenna_dist.chn_in_data[71]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     0.5 1172.9 ^ u_antenna_dist.chn_in_data[71]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             2.5   slack (MET)

The same skew between gated and ungated leaves brings the hold repair up. Of the hold buffers,
about 2,800 pad scan-in pins (chains are stitched by location, so neighbours often hang from
different gates) and about 2,300 the antenna distribution's data inputs. The scan restitching by
clock leaf and the port-register clock branch of release 1.1 address both, and a clock tree that
balances levels through the gates would shorten the skew itself. Neither was tried in this run,
because it changes only the RTL.

Checks
------

The top-level bench and the cluster's bench passed (``--only lock,design,bench``), coverage reached
99.4% of lines and 99.0% of branches, and the mutants gave 27 of 30 and 17 of 20, with the survivors
listed in *Margarite-MUD verification*. The synthesized and the final netlists were proved equivalent
to the RTL with ``scan_en`` held at 0. Shift mode, gate-level simulation, the flat timing script
and the lane-count runs were not run.
