Release 1.0
===========

Release 1.0 is commit 440b92b. Its layouts are those of the closure run (commit a67ab82): both commits
build the same final DEFs (cluster ``040a3b69``, top ``d07af5f9``), because every change between them
is in documents, records and project scripts that the flow does not read.

Release sign-off
----------------

``make -j2 signoff SIGNOFF_FLAGS=--release`` ran in a fresh checkout of 440b92b. Its first attempt, from
an empty build folder, built both levels and then failed inside sign-off when the build machine's disk
filled (``OSError(28, 'No space left on device')`` in the cluster's mutants and DRC, and every layout
check of the top). Space was freed by removing other build folders, and the sign-off of both levels ran
again on the same build folder (``SIGNOFF_CHECKS=`` left the project's checks out, which the closure
run had passed on the same layouts):

.. code-block:: text

   PASS  slack        36 of 36 items passed, 704 s
   PASS  power        3 of 3 items passed, 1737 s
   PASS  ir           2 of 2 items passed, 2261 s
   PASS  drc          3 of 3 items passed, 2389 s
   PASS  mutants      2 of 2 items passed, 2550 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mud_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. code-block:: text

   PASS  slack        48 of 48 items passed, 100 s
   PASS  power        5 of 5 items passed, 686 s
   PASS  ir           2 of 2 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 2321 s
   PASS  drc          3 of 3 items passed, 2734 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS mud_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off manifest
-----------------

``make handoff`` in the same checkout wrote ``build/handoff/mud_cluster`` and ``build/handoff/mud_top``.
Each manifest names the commit, a clean checkout, and the release run's report and verdict for its
level. The main digests:

.. list-table::
   :header-rows: 1

   * - File
     - sha256 (first 16 hex digits)
   * - ``mud_cluster.gds``
     - ``959860a3a3933499``
   * - ``mud_cluster.v``
     - ``14dad0fc6a0615b6``
   * - ``mud_cluster.lef``
     - ``2bd93c1d13bcaa44``
   * - ``mud_cluster_SS.lib``
     - ``53e34a01063dea2a``
   * - ``mud_top.gds``
     - ``612d2c0108d688eb``
   * - ``mud_top.v``
     - ``30a43a0dbeac31db``
   * - ``mud_top.lef``
     - ``c1d91051f87af125``
   * - ``mud_top_SS.lib``
     - ``12a389630dc0241c``

Test command
------------

``.ci/run`` in a fresh clone of 440b92b with an empty HOME ran ``make test`` in 48 minutes 46 seconds, on
a machine shared with the release run:

.. code-block:: text

   model_cases: PASS model_lanes: PASS bench_cluster: PASS bench_top: PASS bench_lanes: PASS
   coverage_cluster: PASS coverage_top: PASS mutants: PASS flow: PASS route_gate: PASS
   equivalence: PASS floorplan_check: PASS early: PASS
   13 passed, 0 failed

The run is longer than the 34 minutes of the rehearsal at d2f101b, because the test command now runs
the bench at three more lane counts (about 9 minutes) and the machine was shared.
