======================================================================
Run 43: the testbench's clock held with the netlist's, and release run
======================================================================

Run record 39 left every functional timed run failing the locked testbench's check that the readys and valids are low from its own third edge in reset, because the harness held the netlist's clock for 1.47 ns while the testbench's ran from time 0, so the netlist always missed one or two of the testbench's edges.
This record is the harness's change for it, the release run of commit ``238820a`` with the derivative of run record 42, and the three hand-off sets.

The testbench's clock held with the netlist's
==============================================

- ``tests/timed/harness.sv`` forces the testbench's ``clk`` low from time 0 and releases it at the same moment that it enables the netlist's clock, after the start figure of run record 39 and while ``clk`` is low (commit ``b22de3a``).
  The testbench's clock generator runs on underneath, so the first edge after the hold comes at the generator's next half period and is a whole high phase, and the testbench and the netlist see the same edges from the first.
  Its file and checks are unchanged, its time-0 values (reset among them) are driven from time 0, and no net inside the netlist is forced. The netlist's own clock enable stays.
- ``tools/timed_sim.sh`` names the testbench's clock for the harness (``TIMED_BENCH_CLOCK``, the top's ``clk``), and the harness stops a run without it (commit ``3b9c388``); a run without the name stopped at time 0 with ``timed harness: TIMED_BENCH_CLOCK, the testbench's clock, is not given``.
- The clock start's bad input for the edge count was the four-state run without its start cycles, whose 16 edges of reset lost one to the hold; with the testbench's clock held it keeps all 16, so the bad input is now a reset of 15 cycles (commit ``7a3563c``), which fails with ``15 edges with rst_n low in the first reset, 16 required``.
- The negative run with its clock from time 0 (``start_SS``) sets the start figure to 0, so neither clock is held, and it must still fail for its reason.

First runs, one core each, beside other work, on release 2.3's netlist of release 3.0's release run and on the derivative of run record 42:

.. code-block:: text

   func_SS_833_meet (release 2.3): timed run: PASS (max field; 45447 cells, ... clock held low until 1.469 ns,
     first edge at 1.666 ns after 0 edges of clk; 20 edges with rst_n low in the first reset; clock arrivals within
     0.0 ps of the timer at every edge; 412816 timing checks judged from the first edge, 0 violated)
   func_FF_833_reset (release 2.3): timed run: PASS (min field; ... 20 edges with rst_n low in the first reset; ...
     412816 timing checks judged from the first edge, 0 violated)
   func_SS_833_meet (derivative): timed run: PASS (max field; 40704 cells, ... clock held low until 1.568 ns,
     first edge at 1.666 ns after 0 edges of clk; 20 edges with rst_n low in the first reset; ...)
   func_SS_1000_interface (derivative): timed run: PASS (... clock held low until 1.568 ns, first edge at 2.000 ns
     after 0 edges of clk; 20 edges with rst_n low in the first reset; ...)

The derivative's start figure is 1,318.2 ps for ``scan_en`` and ``rst_n`` (at ``u_core.u_feed.read_half_1``'s scan enable, 9,885 pins reached) plus the 250 ps margin, 1,568.2 ps.

Release run of ``238820a``
==========================

Commit ``238820a`` was cloned into a new folder with ``build/`` pointing at an empty folder, and a plain ``make signoff`` was run, then ``make VARIANT=compact views gds``, ``make views gds`` and ``make VARIANT=base views gds``.
The machine carried one more simulation for the whole run, the derivative's power under delays (run record 42), and for 12 minutes a CI run of the same commit, so the times are longer than the run would take alone.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_compact_1200: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   24 runs, 0 failed or without a verdict           (release 2.2)
   24 runs, 0 failed or without a verdict           (the derivative)
   29 runs, 1 failed or without a verdict           (release 2.3: 24 runs, 4 negative runs, 1 bad input's run;
                                                     the table script run again on its folder after the stop)
   exit 2 after 9525 s
   views gds compact exit 0, views gds eco exit 0, views gds base exit 0

- All six configurations passed, the record included. The clone had no ``../shared`` beside it when the first two ran, so their lock check read N/A; a copy was then put beside the clone, the other four ran with it, and ``signoff run --only lock`` of the first two, each with its own output folder, passed in the same clone (``PASS lock 3 of 3 items passed``).
- Every own check passed on the three layouts and failed on its bad input, the derivative's equivalence check (``equivalence: PASS``) and its phase sweep with the judge among them: the sweep read every row of run record 42's tables the same in both grades, worst VDD 0.019 um and VSS 21.619 um, 1.9069% / 1.9167% and 2.2857% / 2.2974%, and the judge passed and failed on its two bad inputs.
- Every one of the 72 timed runs of the three netlists passed: each held both clocks until the start figure (1.469 ns for releases 2.2 and 2.3, 1.568 ns for the derivative), kept 0 edges of the testbench's clock back, counted 20 edges of first reset (21 in the scan shift runs, 3,024 in the capture runs), judged every timing check from the first edge with none violated (412,816 a run, 412,858 on the derivative), and read the clock arrival within 0.0 ps of the timer at every probe and edge.
- Release 2.3's four negative runs failed for their named reasons: ``setup_SS`` with 435,029 setup violations at 53 endpoints, all in the timer's list; ``hold_FF`` with 562 hold violations at the cut endpoint alone; ``harness_FF`` with 41 testbench error lines; ``start_SS`` with 1,439 violations, all against the netlist's first edge at cells that ``scan_en`` or ``rst_n`` reaches. The bad inputs of the timed checks and of the clock start failed as they must (``15 edges with rst_n low in the first reset, 16 required``).
- The command still ended with exit status 2: the timed table of release 2.3 lists every run folder under ``negative/`` as a negative run, and the clock start's bad-input run (``x_reset_short_start``, the four-state run with 15 cycles of reset, which failed as required) stood there with no verdict file of its own, so the table counted ``29 runs, 1 failed or without a verdict`` and the timed target failed.
  Run record 39's work had made that run, but no ``make timed`` of release 2.3 had run since.

Commit ``0e4043e`` moves that run into ``negative/start_fail/``, which the table does not read.
In the same build, checked out at ``0e4043e`` and with the old run's files moved aside, ``make VARIANT=eco TIMED_ALONE=1 timed`` made only the clock start's bad inputs again and ended with ``28 runs, 0 failed or without a verdict`` and exit status 0.
So no commit was named release 3.1 from this run: its bar is a plain ``make signoff`` from a clean checkout that ends with exit status 0. A second release run, of ``0e4043e`` in a new clone with an empty build folder, was started at 23:06 and stopped in its first parts when the machine's disk filled up with earlier work's build folders; a third, started at 23:36 after those were removed, had not ended when these records were written.

Time
====

.. list-table:: Parts of the run (``signoff part`` lines of the log)
   :header-rows: 1

   * - Part
     - Start
     - End
     - Time
   * - Release 2.2's layout, own checks and two configurations
     - 20:21:08
     - 21:02:06
     - 41 min
   * - The derivative's synthesis, layout, own checks, phase sweep and two configurations, beside it
     - 20:21:08
     - 22:17:14
     - 1 h 56 min, of it the sweep of both grades 69 min (20:31 to 21:40)
   * - Release 2.3's change, own checks and two ECO configurations
     - 21:02:06
     - 21:59:54
     - 58 min
   * - Timed runs of release 2.2's netlist, beside it
     - 21:02:06
     - 22:00:32
     - 58 min
   * - Timed runs of release 2.3's netlist, with the four negative runs and the bad inputs
     - 22:00:32
     - 22:43:42
     - 43 min, then the table's stop
   * - Timed runs of the derivative's netlist
     - 22:17:15
     - 22:59:52
     - 43 min
   * - The whole command
     - 20:21:07
     - 23:00:52
     - 2 h 38 min 45 s

The whole command took 2 h 38 min 45 s on eight job slots, within the 4 hours of the specification's budget, with the sweep in it.
The timed runs added 42 min 38 s after the derivative's layout part ended (22:17:14 to 22:59:52), within their 60-minute share.
The log's part lines still call the derivative's line "release 3.0 layout and checks".

Byte for byte
=============

- Release 2.2's netlist, floorplan, placed and final DEF, scan chains and LEF equal those of release 3.0's release run (run record 36), as do release 2.3's netlist and final DEF, so the grid's and the derivative's changes left releases 2.2 and 2.3 as they were.
- The derivative's netlist and final DEF equal those of run record 42's main build, so that record's sign-off figures, sweep and power under delays stand for this layout.
- Release 2.3's two configurations passed in the same run.

Not run or not checked
======================

- No release run of ``0e4043e`` ended before this record was written (one stopped on a full disk, the next was still running), so release 3.1 is not named.
- Run record 44 is the release run of ``072cd5c``, which holds ``0e4043e`` and names release 3.1.
