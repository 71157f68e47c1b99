========================================================
Run 35: release run of release 3.0, six configurations
========================================================

Commit ``d1b83f3`` was cloned into a new folder with ``build/`` pointing at an empty folder, and a plain ``make signoff`` was run.
Its two lines ran side by side: release 2.2's layout with every own check and its two configurations, then release 2.3's metal change with its checks and its two ECO configurations beside release 2.2's timed runs, then release 2.3's timed runs; and the derivative's layout with every own check and its two configurations, then its timed runs.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guahayona_ce_compact_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels

All six configurations passed, the record included, and every own check of the project passed on the three layouts and failed on its bad input.
Every timed run of release 2.2's netlist passed (24 runs), and every one of release 2.3's (27 runs, the three negative runs failing for their named reasons, and the four bad inputs of the timed checks failing as they must).
Of the derivative's 24 timed runs, 15 passed and the 9 functional runs at SS failed (section Derivative's timed runs at SS), so the command ended with exit status 2 and the commit is not named release 3.0.

.. code-block:: text

   24 runs, 0 failed or without a verdict           (release 2.2)
   27 runs, 0 failed or without a verdict           (release 2.3)
   24 runs, 9 failed or without a verdict           (release 3.0)
   make: *** [Makefile:356: signoff] Error 2

Time
====

The whole command took 2 h 40 min 47 s on a 15-core machine with the timed runs on eight job slots, within the 4 hours of the specification's budget.
The machine was shared for the whole run with a power-under-delays study of six simulations (run record 31) and, in the first hour, with a run of the CI command at low priority, so every time below is longer than the run would take alone.

.. list-table::
   :header-rows: 1

   * - Part (``signoff part`` lines of the log)
     - Start
     - End
     - Time
   * - Release 2.2's layout, own checks and two configurations
     - 06:40:16
     - 07:50:42
     - 70 min
   * - Release 3.0's layout, own checks and two configurations, beside it
     - 06:40:16
     - 07:51:53
     - 72 min
   * - Release 2.3's change, own checks and two ECO configurations
     - 07:50:42
     - 08:32:09
     - 41 min
   * - Timed runs of release 2.2's netlist, beside it
     - 07:50:42
     - 08:38:45
     - 48 min
   * - Timed runs of the derivative's netlist, beside both
     - 07:51:53
     - 08:57:55
     - 66 min
   * - Timed runs of release 2.3's netlist, with the three negative runs
     - 08:38:45
     - 09:21:03
     - 42 min
   * - Whole command, exit status 2
     - 06:40:16
     - 09:21:03
     - 2 h 40 min 47 s

Release 2.2 unchanged
=====================

Release 2.2's results of this run against those of release 2.4's release run (run record 30), built before any change for the derivative:

.. code-block:: text

   1_2_yosys.v equal
   3_place.def equal
   6_final.def equal
   6_final.v equal
   scan_chains.txt equal
   guahayona_ce.lef equal

The derivative's final DEF equals the one built before the release run in the main build, byte for byte.

Derivative's timed runs at SS
=============================

Every functional timed run of the derivative's netlist at SS failed with the same three errors, all in cycle 3, and with none in any later cycle:

.. code-block:: text

   ERROR cycle 3: an input ready is high during internal reset
   ERROR cycle 3: an output valid is high during internal reset
   ERROR cycle 3: cfg_out_first is not low during internal reset
   BENCH FAIL (3 errors)

The testbench holds ``rst_n`` low from time 0 and checks from its third clock edge on that the readys and valids are low, which the block gives two edges after ``rst_n`` is sampled low.
A short run of the same netlist and delay file with the reset synchronizer's pins printed every 50 ps showed the cause:

.. code-block:: text

   t 0.750 early SE x D 1 QN x SI x | rst SE 0 D x QN x
   t 0.800 early SE x D 1 QN x SI x | rst SE 0 D x QN x
   t 0.850 early SE 0 D 1 QN x SI x | rst SE 0 D x QN x
   t 1.850 early SE 0 D 1 QN 0 SI x | rst SE 0 D x QN x

Every net of the netlist starts unknown, and ``scan_en`` set to 0 at time 0 reaches the scan enable of ``u_reset.rst_early`` through the scan-enable tree only about 0.85 ns later at SS.
The first clock edge reaches that register at 0.75 ns at 1,000 ps (0.67 ns at 833 ps), so the register takes an unknown value at it, the internal reset holds one edge late, and the outputs are unknown at the testbench's first check.
At TT and FF the tree settles before the first edge, and every run there passed; release 2.2's and release 2.3's netlists settle in time at SS too.
In operation ``scan_en`` is static long before the first functional edge, so the failure belongs to the run's start from time 0, which the timing checks already treat apart at the first edge (run record 27); the pass rule still fails the runs, and they stay listed as misses.

.. list-table:: The derivative's timed runs in this release run (``scripts/timed_table.py``)
   :header-rows: 1

   * - Run
     - Rising edges
     - Wall (s)
     - Verdict
   * - ``func_FF_833_backpressure``
     - 121,855
     - 670
     - pass, 2 at the first edge
   * - ``func_FF_833_interface``
     - 220,769
     - 1,445
     - pass, 2 at the first edge
   * - ``func_FF_833_meet``
     - 59,284
     - 377
     - pass, 2 at the first edge
   * - ``func_FF_833_reset``
     - 52,743
     - 361
     - pass, 2 at the first edge
   * - ``func_SS_1000_backpressure``
     - 121,855
     - 695
     - FAIL
   * - ``func_SS_1000_interface``
     - 220,769
     - 1,728
     - FAIL
   * - ``func_SS_1000_meet``
     - 59,284
     - 370
     - FAIL
   * - ``func_SS_1000_reset``
     - 52,743
     - 401
     - FAIL
   * - ``func_SS_833_backpressure``
     - 121,855
     - 719
     - FAIL
   * - ``func_SS_833_interface``
     - 220,769
     - 1,900
     - FAIL
   * - ``func_SS_833_meet``
     - 59,284
     - 396
     - FAIL
   * - ``func_SS_833_reset``
     - 52,743
     - 393
     - FAIL
   * - ``func_SS_833_workload``
     - 55,942
     - 628
     - FAIL
   * - ``func_TT_833_backpressure``
     - 121,855
     - 658
     - pass, 631 at the first edge
   * - ``func_TT_833_interface``
     - 220,769
     - 1,478
     - pass, 631 at the first edge
   * - ``func_TT_833_meet``
     - 59,284
     - 353
     - pass, 631 at the first edge
   * - ``func_TT_833_reset``
     - 52,743
     - 367
     - pass, 631 at the first edge
   * - ``func_TT_833_workload``
     - 55,942
     - 571
     - pass, 631 at the first edge
   * - ``scan_capture_FF``
     - 3,039
     - 71
     - pass, 0 at the first edge
   * - ``scan_capture_SS``
     - 3,039
     - 71
     - pass, 0 at the first edge
   * - ``scan_shift_FF``
     - 860
     - 16
     - pass, 0 at the first edge
   * - ``scan_shift_SS``
     - 860
     - 21
     - pass, 0 at the first edge
   * - ``x_reset_FF``
     - 216
     - 2
     - pass, 0 at the first edge
   * - ``x_reset_SS``
     - 216
     - 2
     - pass, 794 at the first edge

Two ways out were open: the harness could present ``scan_en`` as settled before the testbench's first edge, or the derivative's flow could give the reset synchronizer's scan enable an early branch of the scan-enable tree.
The first changes no layout, so it was taken after this run.

After the release run
=====================

The harness now holds the nets on the scan enable pins of the reset synchronizer's two registers at ``scan_en``'s time-0 value until the first edge has passed every register, and then releases them to their drivers (commit ``86dc081``, specification, Release 2.4, Ports under delays).
Holding every scan enable net of the block (499 on the derivative, 551 on releases 2.2 and 2.3) was tried first (commit ``6c2ab19``) and also cleared the failures, but it made the simulator three times slower (the derivative's scan shift run at SS took 61 s against 19 s), so only the synchronizer's nets are held; every other register is reset or loaded after the first edges.
The short run that showed the cause read ``QN 0`` on ``rst_early`` from 0.85 ns with the nets held, and the outputs low from 2.4 ns, in time for the testbench's check at its third edge.

The derivative's failed runs and a few others were made again with the changed harness, in the release run's build folder, on the same netlists and delay files:

.. list-table:: Runs made again with the changed harness
   :header-rows: 1

   * - Netlist
     - Run
     - Wall (s)
     - Verdict
   * - derivative
     - ``func_SS_1000_interface``
     - 1428
     - pass, 0 after the first edge, 794 at it
   * - derivative
     - ``func_SS_1000_backpressure``
     - 760
     - pass, 0 after the first edge, 794 at it
   * - derivative
     - ``func_SS_1000_meet``
     - 423
     - pass, 0 after the first edge, 794 at it
   * - derivative
     - ``func_SS_1000_reset``
     - 425
     - pass, 0 after the first edge, 794 at it
   * - derivative
     - ``func_SS_833_interface``
     - 1471
     - pass, 0 after the first edge, 2024 at it
   * - derivative
     - ``func_SS_833_backpressure``
     - 755
     - pass, 0 after the first edge, 2024 at it
   * - derivative
     - ``func_SS_833_meet``
     - 420
     - pass, 0 after the first edge, 2024 at it
   * - derivative
     - ``func_SS_833_reset``
     - 449
     - pass, 0 after the first edge, 2024 at it
   * - derivative
     - ``func_SS_833_workload``
     - 666
     - pass, 0 after the first edge, 2024 at it
   * - derivative
     - ``x_reset_SS``
     - 4
     - pass, 0 after the first edge, 794 at it
   * - derivative
     - ``scan_shift_SS``
     - 24
     - pass, 0 after the first edge, 0 at it
   * - release 2.2
     - ``func_SS_833_meet``
     - 305
     - pass, 0 after the first edge, 1421 at it
   * - release 2.3
     - ``func_SS_833_meet``
     - 418
     - pass, 0 after the first edge, 1427 at it

This is no release run: the harness changed after ``d1b83f3``, so release 3.0 is named only after a plain ``make signoff`` from a clean checkout passes with it.

The same start showed one fault of the four-state testbench, fixed before this run at ``d1b83f3``: behind the harness an output is valid only from its required time, 0.1 ns before the next rising edge less the mean arrival's excess over 0.25 ns, and the testbench read it 0.1 ns before the edge, so at the derivative's 250.7 ps mean arrival at SS it read the value of the cycle before. It now reads 50 ps before the edge, and its runs pass on all three netlists.
