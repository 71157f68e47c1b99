==========================================================
Run 36: release run of release 3.0, six configurations
==========================================================

Commit ``210a230`` was cloned into a new folder with ``build/`` pointing at an empty folder, and a plain ``make signoff`` was run.
It is the first release run with the timed harness that holds the reset synchronizer's scan enable until the first edge (commit ``86dc081``, run record 35).
Its two lines ran side by side: release 2.2's layout with every own check and its two configurations, then release 2.3's metal change with its checks and its two ECO configurations beside release 2.2's timed runs, then release 2.3's timed runs; and the derivative's layout with every own check and its two configurations, then its timed runs.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guahayona_ce_compact_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels
   24 runs, 0 failed or without a verdict           (release 2.2)
   24 runs, 0 failed or without a verdict           (release 3.0)
   27 runs, 0 failed or without a verdict           (release 2.3)
   exit 0 after 9193 s

All six configurations passed, the record included, and every own check of the project passed on the three layouts and failed on its bad input (the log shows each bad input's failure line, for example ``views check FAILED for func at SS: 1 FAIL`` on the derivative's views with one arc slowed, and ``hand-off sdc check FAILED for func at FF: 203 failures`` on its hand-off constraints with a changed budget).
Every timed run of the three netlists passed: 24 of release 2.2's, 24 of the derivative's and 27 of release 2.3's, whose three negative runs failed for their named reasons and whose four bad inputs of the timed checks failed as they must.
The commit is therefore named release 3.0.

Time
====

The whole command took 2 h 33 min 13 s on a 15-core machine with the timed runs on eight job slots, within the 4 hours of the specification's section Release 3.0.
The machine was shared for the whole run with one simulation at low priority, the derivative's power under delays (run record 37), so the times are somewhat longer than the run would take alone.
The timed runs added 55 min 39 s after the last layout part ended, within the 60 minutes of the specification's section Release 2.4.

.. list-table::
   :header-rows: 1

   * - Part (``signoff part`` lines of the log)
     - Start
     - End
     - Time
   * - Release 2.2's layout, own checks and two configurations
     - 10:35:27
     - 11:25:36
     - 50 min
   * - Release 3.0's layout, own checks and two configurations, beside it
     - 10:35:27
     - 11:26:06
     - 51 min
   * - Release 2.3's change, own checks and two ECO configurations
     - 11:25:36
     - 12:13:00
     - 47 min
   * - Timed runs of release 2.2's netlist, beside it
     - 11:25:36
     - 12:15:37
     - 50 min
   * - Timed runs of the derivative's netlist, beside both
     - 11:26:06
     - 12:41:46
     - 76 min
   * - Timed runs of release 2.3's netlist, with the three negative runs
     - 12:15:37
     - 13:08:39
     - 53 min
   * - Whole command, exit status 0
     - 10:35:27
     - 13:08:39
     - 2 h 33 min 13 s

Same results as before
======================

Every layout of this run equals that of the release run of ``d1b83f3`` (run record 35), which equalled release 2.4's (run record 30) for release 2.2, compared with ``cmp``:

.. code-block:: text

   release 2.2   1_2_yosys.v equal, 3_place.def equal, 6_final.def equal, 6_final.v equal,
                 scan_chains.txt equal, guahayona_ce.lef equal
   release 3.0   1_2_yosys.v equal, 6_final.def equal, 6_final.v equal

So every figure of the derivative in the README's targets table, from its sign-off run of run record 34, stands for this run too: setup at SS at 833 ps +37.4 ps (sample input class) and +171.5 ps at 1,000 MHz (straps), hold +11.8 ps at FF, IR drop 2.47% and 2.96%, logic power 32.47 mW at 1,200 MHz and cell area 7,289.0 um2, as sign-off reported them again in this run.

Derivative's timed runs
=======================

.. list-table:: The derivative's timed runs in this release run (``scripts/timed_table.py``)
   :header-rows: 1

   * - Run
     - Rising edges
     - Wall (s)
     - Verdict
   * - ``func_FF_833_backpressure``
     - 121,855
     - 760
     - pass, 2 at the first edge
   * - ``func_FF_833_interface``
     - 220,769
     - 1,488
     - pass, 2 at the first edge
   * - ``func_FF_833_meet``
     - 59,284
     - 425
     - pass, 2 at the first edge
   * - ``func_FF_833_reset``
     - 52,743
     - 469
     - pass, 2 at the first edge
   * - ``func_SS_1000_backpressure``
     - 121,855
     - 783
     - pass, 794 at the first edge
   * - ``func_SS_1000_interface``
     - 220,769
     - 1,977
     - pass, 794 at the first edge
   * - ``func_SS_1000_meet``
     - 59,284
     - 440
     - pass, 794 at the first edge
   * - ``func_SS_1000_reset``
     - 52,743
     - 461
     - pass, 794 at the first edge
   * - ``func_SS_833_backpressure``
     - 121,855
     - 821
     - pass, 2024 at the first edge
   * - ``func_SS_833_interface``
     - 220,769
     - 1,911
     - pass, 2024 at the first edge
   * - ``func_SS_833_meet``
     - 59,284
     - 455
     - pass, 2024 at the first edge
   * - ``func_SS_833_reset``
     - 52,743
     - 465
     - pass, 2024 at the first edge
   * - ``func_SS_833_workload``
     - 55,942
     - 753
     - pass, 2024 at the first edge
   * - ``func_TT_833_backpressure``
     - 121,855
     - 777
     - pass, 631 at the first edge
   * - ``func_TT_833_interface``
     - 220,769
     - 1,699
     - pass, 631 at the first edge
   * - ``func_TT_833_meet``
     - 59,284
     - 414
     - pass, 631 at the first edge
   * - ``func_TT_833_reset``
     - 52,743
     - 425
     - pass, 631 at the first edge
   * - ``func_TT_833_workload``
     - 55,942
     - 669
     - pass, 631 at the first edge
   * - ``scan_capture_FF``
     - 3,039
     - 95
     - pass, 0 at the first edge
   * - ``scan_capture_SS``
     - 3,039
     - 94
     - pass, 0 at the first edge
   * - ``scan_shift_FF``
     - 860
     - 22
     - pass, 0 at the first edge
   * - ``scan_shift_SS``
     - 860
     - 19
     - pass, 0 at the first edge
   * - ``x_reset_FF``
     - 216
     - 3
     - pass, 0 at the first edge
   * - ``x_reset_SS``
     - 216
     - 2
     - pass, 794 at the first edge

The nine functional runs at SS that failed in run record 35 pass, each with its timing checks against the first clock edge counted and listed as the pass rule allows (794 at 1,000 ps and 2,024 at 833 ps, as in the runs made again after that record).
Release 2.2's and release 2.3's runs read 799 and 802 such checks at SS at 1,000 ps and 1,421 and 1,427 at 833 ps, and none after the first edge.

Hand-off sets
=============

After the run, ``make views gds``, ``make VARIANT=base views gds`` and ``make VARIANT=compact views gds`` in the same build made the three hand-off sets: release 2.3's in ``build/guahayona_ce/eco/views``, release 2.2's in ``build/guahayona_ce/views`` and the derivative's in ``build/guahayona_ce_compact/views``, each with its LEF, Liberty views of both modes at SS, TT and FF, netlist, SPEF and delay files of the three corners and hand-off SDC of each mode and grade; the derivative's set also holds its GDS and pin-order table.
The views had been written during ``make signoff`` for the views and row checks, so the command only copied the delay files.
