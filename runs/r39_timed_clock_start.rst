========================================================
Run 39: timed runs with the clock started after power-on
========================================================

Release 3.0's timed harness held the nets on the reset synchronizer's two scan enable pins at ``scan_en``'s time-0 value until the first edge had passed (commit ``86dc081``), and the timed-run check listed the timing checks against the netlist's first clock edge without judging them (up to 2,024 a run, run record 36).
Release 3.1 asks for neither (specification, Release 3.1, Clock start of the timed runs): the harness starts the netlist's clock as a chip does after power-on, no net inside the netlist is forced or deposited, and every timing check from the first edge on is judged.
Every figure here comes from timed runs of the harness, scripts and check of commits ``3fc8e82``, ``552c2a2``, ``547f06f`` and ``531de3b`` (made before these were rebased onto ``67bb56b``, with the same files), run with ``TIMED_ALONE=1`` six at a time in a build that holds copies of release 3.0's release run (commit ``210a230``, run record 36): its three final netlists, delay files and timer figures, unchanged.

Cause
=====

Every net of the netlist starts unknown, and the testbench's time-0 values of ``scan_en`` and ``rst_n`` need up to 1.22 ns at SS to reach the last pin they drive, while the testbench's first rising edge comes at 0.42 ns (833 ps) or 0.50 ns (1,000 ps).
A clock edge before that meets scan enable and test enable pins that are still settling, which is what the forcing hid and the first-edge listing counted.

Change
======

- ``scripts/timed_start.py`` reads each netlist's SS delay file, the slowest, and follows every cell and wire arc from ``scan_en`` and ``rst_n`` (clock arcs excluded) to the latest arrival at any pin they reach.
  The same figure serves every corner of that netlist. The other inputs take their time-0 values at the same moment, and the script fails when one of them settles after the start figure (at most 556 ps here).
- The margin is 250 ps. It must cover the largest setup limit of the pins reached plus the largest shift that the simulator gives a delayed data signal under a negative hold limit, so that the first edge meets those checks even at a register with no clock insertion. The script fails when a netlist needs more, and the clock's insertion comes on top as further slack.
- The harness drives the netlist's clock pin with ``clk`` gated by an enable that rises at the first low phase of ``clk`` after the start figure, so the first edge that the netlist sees is a whole edge of ``clk``.
  It counts the edges at the netlist's clock pin with ``rst_n`` low in the first reset and fails a run below the specification's 16, and it compares the clock arrival at its eight probe registers at every edge from the first.
  The forcing and ``scripts/timed_static.py`` are gone.
- ``tools/check_timed_run.py`` judges every row of the simulator's timing-check report; the first-edge listing is gone.
- The scan shift, capture and four-state testbenches take ``+start_cycles``: the flush shifts zeros for 20 cycles with ``rst_n`` low, the capture run waits 4 cycles ahead of its first load, and the four-state run adds 4 unchecked cycles of reset ahead of its 16, so that each starts after the clock and sees a first reset of at least 20 edges at its ports, as the testbench's first reset lasts 20.
- A fourth negative run on release 2.3's netlist, ``start_SS``, runs the ``queue`` test at SS at 833 ps with the start figure set to 0, so that the netlist's clock runs from time 0.
  ``scripts/check_negative_run.py`` passes it only when every violation is against the netlist's first edge, with its data event before the clock start of the passing runs, and at least one is at a cell that ``scan_en`` or ``rst_n`` reaches.

.. list-table:: Start figures from the SS delay files
   :header-rows: 1

   * - Netlist
     - ``scan_en`` and ``rst_n`` settled (ps)
     - Last pin
     - Largest setup limit, delayed-signal shift (ps)
     - Other inputs settled (ps)
     - Clock held until (ps)
   * - release 2.2
     - 1,218.8
     - ``u_core.u_feed.g_channel[1].u_channel_gate.u_cell/SE``
     - 143.8, 74.9
     - 528.7
     - 1,468.8
   * - release 2.3
     - 1,218.8
     - ``u_core.u_feed.g_channel[1].u_channel_gate.u_cell/SE``
     - 143.7, 74.9
     - 528.9
     - 1,468.8
   * - derivative
     - 1,222.3
     - ``u_core.u_training.train_rd_resp_data[32]$_DFF_P_/SE``
     - 145.7, 79.0
     - 556.0
     - 1,472.3

The setup limit is a clock gate's test enable in each netlist, and the shift a scan flop's scan enable. 9,884 to 9,886 pins are reached, nearly all of them scan enable and clock gate test enable pins.
At 1,000 ps the enable rises at the start figure, inside the low phase from 1.0 to 1.5 ns, and the netlist's first edge is the testbench's second (1.500 ns). At 833 ps the start figure falls in a high phase, so the enable waits for 1.666 ns and the first edge is the testbench's third (2.083 ns). At the 10 ns shift clock nothing is held back.

Results
=======

Every run of the three netlists was made: 24 of release 2.2's, 24 of the derivative's and 24 of release 2.3's with its four negative runs.
The held clock did what it must in every run, and every functional run failed all the same, on the testbench's own check of the first reset. Release 2.3's ``interface`` run at SS at 833 ps wrote:

.. code-block:: text

   timed harness: clock held low until 1.666 ns (start figure 1.469 ns, scan_en and rst_n settled at 1.219 ns),
     first edge at 2.083 ns, 2 edges of clk before it
   ERROR cycle 3: an input ready is high during internal reset
   ERROR cycle 3: an output valid is high during internal reset
   ERROR cycle 3: cfg_out_first is not low during internal reset
   ERROR cycle 4: an input ready is high during internal reset
   ...
   BENCH FAIL (6 errors)
   timed harness: clock arrival at u_reset.rst_early$_DFF_P_/CLK first edge 0.2365 ns, 220767 edges within 0.0 ps, timer 0.2365 ns
   timed harness: 18 edges at the netlist's clock pin with rst_n low in the first reset, 16 required
   timed harness: 0 errors
   [tchk] timing checks (report-only, unit 1fs): 0 violation(s) on 0 instance(s)

.. list-table:: What every run showed, by kind of run (the same on the three netlists)
   :header-rows: 1

   * - Runs, each netlist
     - Netlist's first edge
     - Edges with ``rst_n`` low
     - Timing checks judged, violated
     - Clock arrival against the timer
     - Testbench
   * - functional at SS at 1,000 ps (4)
     - 1.500 ns, 1 edge of ``clk`` held back
     - 19
     - 412,816 (derivative 412,858), 0
     - within 0.0 ps at all 8 probes, every edge
     - 3 errors, all in cycle 3: FAIL
   * - functional at 833 ps at SS, TT and FF (14)
     - 2.083 ns, 2 held back
     - 18
     - 412,816 (412,858), 0
     - within 0.0 ps, every edge
     - 6 errors, all in cycles 3 and 4: FAIL
   * - scan shift at SS and FF (2)
     - 5.000 ns, none held back
     - 21
     - 412,816 (412,858), 0
     - within 0.0 ps, every edge
     - pass
   * - scan capture at SS and FF (2)
     - 5.000 ns, none held back
     - 3,024
     - 412,816 (412,858), 0
     - within 0.0 ps, every edge
     - pass, dumps equal to the zero-delay run's bit for bit
   * - four-state after reset at SS and FF (2)
     - 1.500 ns, 1 held back
     - 19
     - 412,816 (412,858), 0
     - within 0.0 ps, every edge
     - pass

So no timing check was violated in any of the 72 runs, where release 3.0's release run listed 2 to 2,024 against the first edge in each functional run, and the clock arrival held within 0.1 ps of the timer at every probe from the first edge to the last (the derivative's ``rst_early`` read 0.2503 ns at SS against the timer's 0.2502 ns).
The 18 scan, capture and four-state runs pass and the 54 functional runs fail. The four bad inputs of the timed checks (run record 30) start from a passing ``reset`` run at FF, so they were not made.

Why the functional runs fail
============================

The locked testbench arms its checks of the first reset at its own third edge with ``rst_n`` low and from then on expects the readys and valids low, which the block gives two edges after it first samples ``rst_n`` low (its flags clear on ``rst_early``).
That holds only when the netlist has seen the testbench's first two edges.
The start figure is 1.47 ns on every netlist, after the testbench's first edge (0.42 ns at 833 ps, 0.50 ns at 1,000 ps), so at least one edge is always held back, the outputs are still unknown when the testbench first reads them, and its checks in cycle 3 (and in cycle 4 at 833 ps) fail.
Nothing after cycle 4 differs: every functional run went on to its last cycle with no other testbench error, no harness error and no timing-check violation.
This is the failure of run record 35 in another form, where ``rst_early`` took an unknown value at the first edge; and the scan enable trees alone need 1.22 ns on every netlist, so no margin, however small, brings the netlist's first edge forward to the testbench's first.
The design review counted the edges of reset that a held clock leaves (design review, release 3.1, S1), 18 or 19 here against 16, but not this check, which no edge count can satisfy.

Passing these runs needs a decision outside the harness, since the testbench is locked and no net of the netlist may be forced. We see two ways:

- The locked testbench arms its checks of the first reset from its seventh edge with ``rst_n`` low instead of its third, which allows the four edges that the review lets the clock hold back. This changes the locked testbench and its lock.
- The testbench's own clock starts after the settling time, so that the testbench and the netlist share one clock that starts after power-on and no edge is held back. This also changes the testbench, and the harness's enable then has nothing to hold back.

To see that nothing else stands in the way, a scratch copy of release 2.3's patched testbench, with the checks of the first reset armed from the seventh edge and no other change, ran the derivative's ``meet`` at SS at 833 ps behind the same harness. It was not committed, since the testbench is locked:

.. code-block:: text

   timed run: PASS (max field; 46618 cells, 474157 IOPATH, 134649 INTERCONNECT, 412858 timing checks annotated as in
     the file; 480 empty fields, all the file's own; clock held low until 1.666 ns, first edge at 2.083 ns after 2 edges
     of clk; 18 edges with rst_n low in the first reset; clock arrivals within 0.0 ps of the timer at every edge;
     412858 timing checks judged from the first edge, 0 violated)

Negative runs
=============

.. code-block:: text

   negative run start in .../negative/start_SS
     judge: timed run: FAIL; 1439 timing-check violations, first: 549118 ...u_cfg.u_center_gate.u_cell ICGx8DC_ASAP7_75t_R $setup ...
     1439 timing-check violations: {'setup': 1365, 'hold': 74} on 1439 instances
     testbench: 0 error lines
     clock from time 0, first edge at 0.4160 ns; the passing runs hold it until 1.4688 ns
     1439 violations against the first edge with their data event before that, 1439 at cells that scan_en or rst_n reaches;
       by cell {'SDFHx1_ASAP7_75t_R': 1354, 'SDFHx2_ASAP7_75t_R': 70, 'ICGx8DC_ASAP7_75t_R': 5, 'SDFHx4_ASAP7_75t_R': 5, ...}
   negative run: PASS (failed for the named reason)

The copy with its clock from time 0 fails for its reason: every one of its 1,439 violations is at a scan flop or clock gate that ``scan_en`` or ``rst_n`` reaches, against the netlist's first edge (references up to 0.664 ns), with the data event before the held clock's start (events up to 0.668 ns). They are as many as run record 27 listed for every test on this netlist at SS at 833 ps, before the reset synchronizer's nets were forced, and the testbench itself passes.
The other three negative runs failed for their reasons as before (``setup_SS``: setup violations at 53 endpoints, all in the timer's list, 8 in the lane loop; ``hold_FF``: 562 hold violations at the cut path's endpoint alone; ``harness_FF``: 41 testbench error lines), but ``setup_SS`` and ``hold_FF`` now carry the testbench's errors in cycles 3 and 4 as well, which their check allows because a negative run's testbench may fail. Their reason therefore rests on the timing checks alone.

The clock start's own checks were seen to fail on their bad inputs (``make`` target ``start_fail.txt`` on release 2.3's netlist):

.. code-block:: text

   timed start FAILED: margin 100.0 ps under the largest setup limit 143.7 ps (u_cfg\.u_reply\.u_data_gate\.u_cell/SE) plus delayed-signal shift 74.9 ps ...
     15 edges with rst_n low in the first reset, 16 required

The second line is the four-state run at SS without its start cycles: its 16 edges of reset lose the one that the held clock keeps back, and its own checks still pass, so only the count catches it.

Time
====

The runs took 229, 240 and 254 minutes of one core on release 2.2, release 2.3 and the derivative, against 269, 225 and 257 in release 3.0's release run; the three sets ran side by side from 14:46:30 to 16:51 on six job slots, on a machine loaded by other work (load average up to 66 on 15 cores).
The held clock changes no run's length, which the testbench's edges set, and the arrival comparison at every edge costs no measurable time, so the timed runs' share of ``make signoff`` should stay as run record 36 found it, 55 min 39 s after the last layout part; no ``make signoff`` was run here to show it.

.. list-table:: Wall time of each run on one core in seconds, with release 3.0's release run in brackets, and verdict
   :header-rows: 1

   * - Run
     - Release 2.2
     - Release 2.3
     - Derivative
   * - ``func_FF_833_backpressure``
     - 1,035 (1,064), fail
     - 760 (746), fail
     - 725 (760), fail
   * - ``func_FF_833_interface``
     - 1,281 (1,664), fail
     - 1,477 (1,404), fail
     - 1,532 (1,488), fail
   * - ``func_FF_833_meet``
     - 285 (450), fail
     - 682 (404), fail
     - 418 (425), fail
   * - ``func_FF_833_reset``
     - 390 (358), fail
     - 414 (366), fail
     - 449 (469), fail
   * - ``func_SS_1000_backpressure``
     - 785 (772), fail
     - 747 (756), fail
     - 798 (783), fail
   * - ``func_SS_1000_interface``
     - 1,319 (1,763), fail
     - 1,487 (1,479), fail
     - 1,567 (1,977), fail
   * - ``func_SS_1000_meet``
     - 751 (388), fail
     - 428 (413), fail
     - 414 (440), fail
   * - ``func_SS_1000_reset``
     - 367 (578), fail
     - 381 (427), fail
     - 506 (461), fail
   * - ``func_SS_833_backpressure``
     - 755 (810), fail
     - 786 (790), fail
     - 1,235 (821), fail
   * - ``func_SS_833_interface``
     - 1,429 (1,822), fail
     - 1,614 (1,559), fail
     - 1,633 (1,911), fail
   * - ``func_SS_833_meet``
     - 666 (385), fail
     - 402 (395), fail
     - 460 (455), fail
   * - ``func_SS_833_reset``
     - 440 (529), fail
     - 417 (424), fail
     - 527 (465), fail
   * - ``func_SS_833_workload``
     - 619 (933), fail
     - 970 (650), fail
     - 810 (753), fail
   * - ``func_TT_833_backpressure``
     - 694 (1,083), fail
     - 770 (720), fail
     - 709 (777), fail
   * - ``func_TT_833_interface``
     - 1,357 (1,664), fail
     - 1,451 (1,420), fail
     - 1,566 (1,699), fail
   * - ``func_TT_833_meet``
     - 284 (411), fail
     - 422 (376), fail
     - 426 (414), fail
   * - ``func_TT_833_reset``
     - 394 (479), fail
     - 380 (399), fail
     - 455 (425), fail
   * - ``func_TT_833_workload``
     - 611 (801), fail
     - 594 (606), fail
     - 747 (669), fail
   * - ``scan_capture_FF``
     - 121 (76), pass
     - 92 (73), pass
     - 101 (95), pass
   * - ``scan_capture_SS``
     - 96 (79), pass
     - 77 (76), pass
     - 110 (94), pass
   * - ``scan_shift_FF``
     - 25 (19), pass
     - 22 (18), pass
     - 25 (22), pass
   * - ``scan_shift_SS``
     - 23 (18), pass
     - 17 (17), pass
     - 23 (19), pass
   * - ``x_reset_FF``
     - 4 (2), pass
     - 3 (2), pass
     - 4 (3), pass
   * - ``x_reset_SS``
     - 4 (2), pass
     - 3 (2), pass
     - 3 (2), pass

What failed or went unchecked
=============================

- Every functional run, 54 in all, fails on the locked testbench's checks of the first reset in cycles 3 and 4 (section Why the functional runs fail). The specification's rule that no timed run may fail is not met, and the decision it needs is listed above.
- The four bad inputs of the timed checks (run record 30) were not made, because they start from release 2.3's ``reset`` run at FF, which failed.
- The power under delays (``make timed-power``) was not run; its workload behind the same harness would fail the same way.
- ``make signoff`` was not run, so the 60-minute share is estimated from the runs' wall times, not measured.
- The start figure is taken at SS and serves TT and FF too, where the nets settle earlier, so those runs hold their clock longer than they need.
