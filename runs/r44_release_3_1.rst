==================================
Run 44: release run of release 3.1
==================================

This record is the release run that names release 3.1: a plain ``make signoff`` of commit ``072cd5c`` from a clean checkout with an empty build folder, then the three hand-off sets.
Commit ``072cd5c`` holds the derivative of run records 41 and 42, the harness of run record 43 and the timed table's fix of ``0e4043e``; the commits after ``0e4043e`` change only documents and remove ``signoff/pending``.

Run
===

Commit ``072cd5c`` was cloned into a new folder on 2026-12-27 with ``build/`` pointing at an empty folder and the locked limits beside the clone, and a plain ``make signoff`` was run at 00:06:44, then ``make VARIANT=compact views gds``, ``make VARIANT=eco views gds`` and ``make VARIANT=base views gds``.
Beside it the machine ran, for its first 13 minutes, the CI command on a fresh clone of the same commit with an empty HOME (``exit 0 after 785 s``), and from 00:20 to 00:26 a build of release 3.0's commit for the byte comparison below, at a lower priority.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_compact_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   24 runs, 0 failed or without a verdict           (release 2.2)
   28 runs, 0 failed or without a verdict           (release 2.3: 24 runs and 4 negative runs)
   24 runs, 0 failed or without a verdict           (the derivative)
   exit 0 after 10689 s
   views gds compact exit 0
   views gds eco exit 0
   views gds base exit 0

- All six configurations passed, the lock check among them in each (the locked limits stood beside the clone from the start).
- Every own check passed on the three layouts and failed on its bad input. The derivative's equivalence check ended ``equivalence: PASS``; its phase sweep ran 22 of sign-off's ir runs a grade, and the judge read:

  .. code-block:: text

     guahayona_ce_compact VDD: worst phase 0.019 um, 1.9069% against 3.00%, ok
     guahayona_ce_compact VSS: worst phase 21.619 um, 1.9167% against 3.00%, ok
     guahayona_ce_compact_1200 VDD: worst phase 0.019 um, 2.2857% against 3.00%, ok
     guahayona_ce_compact_1200 VSS: worst phase 21.619 um, 2.2974% against 3.00%, ok
     ir phase judge: PASS

  and failed on its two bad inputs (``ir phase judge FAILED: guahayona_ce_compact_1200 VDD 2.2857% at phase 0.019 um; ...`` on a 2.0% limit, and ``... setup_phase_25.toml does not feed VDD at its worst phase`` on the setup fed at phase 25.0 um).
- The derivative's sign-off figures equal those of run records 42 and 43: 34,269 synthesized cells in sign-off's count (34,279 in synthesis), 40,821 placed cells, 7,125.4 um2, 283,298 um of wire, setup at SS +43.4 ps at 833 ps and +185.2 ps at 1,000 ps, hold at FF +8.1 ps, clock skew 21.0 ps and port skew 11.0 ps in sign-off's figures, drop 1.9167% (1,000 MHz) and 2.2974% (1,200 MHz) on the worst rail, logic power 31.03 mW at 1,200 MHz.
- Every one of the 72 timed runs of the three netlists passed. Each held both clocks until its start figure (1.469 ns for releases 2.2 and 2.3, from ``scan_en`` and ``rst_n`` settling at 1,218.8 ps; 1.568 ns for the derivative, from 1,318.2 ps), kept 0 edges of the testbench's clock back, counted 20 edges of first reset (21 in the two scan shift runs, 3,024 in the two capture runs), judged every timing check from the first edge with none violated (412,816 a run, 412,858 on the derivative), and read the clock arrival within 0.0 ps of the timer.
- Release 2.3's four negative runs failed for their named reasons: ``setup_SS`` with 435,029 setup violations at 53 instances, ``hold_FF`` with 562 hold violations at one instance, ``harness_FF`` with 41 testbench error lines, and ``start_SS``, the clock from time 0, with 1,439 violations (1,365 setup, 74 hold). The clock start's bad inputs failed as they must (``timed start FAILED: margin 100.0 ps under the largest setup limit`` and ``15 edges with rst_n low in the first reset, 16 required``), the second now under ``negative/start_fail/``, outside the table.
- ``make views gds`` found the three hand-off sets already made by ``make signoff``'s own checks and only copied the delay files into them; each holds the LEF, the netlist, the Liberty views of both modes at SS, TT and FF, the SPEF and delay files of each corner and the stand-alone SDC of each mode and grade, and the derivative's set its GDS and pin-order table. Each Liberty view is written in a session with one corner loaded, and the views check held every view within 5 ps of flat timing of the routed netlist at its own corner, FF included.

Time
====

.. list-table:: Parts of the run (``signoff part`` lines of the log)
   :header-rows: 1

   * - Part
     - Start
     - End
     - Time
   * - Release 2.2's layout, own checks and two configurations
     - 00:06:45
     - 00:50:55
     - 44 min
   * - The derivative's synthesis, layout, own checks, phase sweep and two configurations, beside it
     - 00:06:45
     - 02:12:00
     - 2 h 5 min, of it the sweep of both grades with its judge 76 min (00:18:56 to 01:35:07)
   * - Release 2.3's change, own checks and two ECO configurations
     - 00:50:56
     - 01:54:29
     - 64 min
   * - Timed runs of release 2.2's netlist, beside it
     - 00:50:56
     - 01:56:32
     - 66 min
   * - Timed runs of release 2.3's netlist, with the four negative runs and the bad inputs
     - 01:56:33
     - 02:40:20
     - 44 min
   * - Timed runs of the derivative's netlist
     - 02:12:00
     - 03:04:53
     - 53 min
   * - The whole command
     - 00:06:44
     - 03:04:53
     - 2 h 58 min 9 s

The whole command took 2 h 58 min 9 s on eight job slots, within the 4 hours of the specification's budget, with the sweep in it; it was 19 minutes longer than the run of run record 43, with the same parts, on a machine that carried a CI run and a layout beside it for its first 20 minutes.
The timed runs added 52 min 53 s after the derivative's layout part ended (02:12:00 to 03:04:53), within their 60-minute share, 10 minutes more than in run record 43.
The log's part lines still call the derivative's line "release 3.0 layout and checks"; the main line names it after this commit.

Byte for byte
=============

Release 3.0's commit ``210a230`` was cloned into a new folder with an empty build folder, and ``make VARIANT=base final``, the base LEF target and ``make eco-layout`` were run there (about 3 minutes in all).
Against that build, this run's release 2.2 synthesized netlist, floorplan, placed and final DEF, final netlist, scan chains and LEF, and release 2.3's final netlist and final DEF, are equal byte for byte (``cmp``).
So releases 2.2 and 2.3 rebuild from release 3.1's commit as they were released, and release 2.3's two configurations passed in the same ``make signoff``.

The derivative's files cannot be compared with run record 42's main build, whose folder is no longer on the machine; its sign-off figures, sweep table and timed-run counts above equal that record's and run record 43's to the last digit given.
For later comparisons, the first 16 hex digits of their SHA-256 in this run:

.. code-block:: text

   04f8265498839c5b  build/guahayona_ce_compact/synth/guahayona_ce.v
   a5050b0dd4cef66c  build/guahayona_ce_compact/results/asap7/guahayona_ce/base/6_final.v
   41e05caef5f7aa0d  build/guahayona_ce_compact/results/asap7/guahayona_ce/base/6_final.def
   cd982e3a0fb7ecaa  build/guahayona_ce_compact/results/asap7/guahayona_ce/base/6_final.gds

Release 3.1
===========

Commit ``072cd5c`` meets every bar of the specification's section Release 3.1 for the release run: a plain ``make signoff`` from a clean checkout with an empty build folder, all six configurations SIGNOFF PASS, every own check passing and failing on its bad input, every timed run passing, exit status 0, and the three hand-off sets made in the same build.
It is named release 3.1.

Not run or not checked
======================

- The derivative's power under delays is not part of ``make signoff``; its figure (33.34 mW on sign-off's scale) comes from run record 42's main build, whose netlist and final DEF run record 43 found equal to the release run of ``238820a``. This run's derivative was not compared with either file by file (see above).
- The runs that do not fit the budget (``make timed-power``, ``make timed-extra``) were not run on this build.
