===============================
Run 28: the timed negative runs
===============================

Each negative run must fail for its named reason (specification, Release 2.4, Negative runs), and ``scripts/check_negative_run.py`` passes it only then: the timed-run check must fail, on no reason but the ones the run is meant to show (annotation, an unparsed line or a missing report fail the negative run itself).
Both sizes come from the timer without derates and uncertainty, with the library's negative check limits, as the delay file and the simulator see the layout (``flow/timed_negative.tcl``), and not from sign-off's slack (design review T2).
The three runs are part of ``make signoff`` on release 2.3's netlist; the figures below are the release run's (run record 30), and they equal the first runs on commit ``9549f4f``.

Setup at SS
===========

Without derates and uncertainty the lane loop has +118.0 ps at 833 ps (lane 45, ``lane_command[4]`` to ``sum_q[9]``), against sign-off's +48.4 ps with 30 ps of uncertainty and about 35 ps of derate.
At 680 ps it has -35.0 ps, and the timer lists 263 failing endpoints:

.. code-block:: text

   timed negative SS at 680 ps: 3616 setup endpoints within 200 ps, 263 failing, no derates
   timer: 263 endpoints failing setup, {'sample input': 155, 'lane accumulate': 77, 'scan chain': 17, 'control': 13, 'reset': 1}
   timer: worst lane accumulate slack -35.0 ps

The ``queue`` test at 680 ps then fails with setup violations at 53 endpoints, every one of them in the timer's list, 8 in the lane loop:

.. code-block:: text

   436953 timing-check violations, 1924 of them against the first two clock edges; after those: {'setup': 435029} on 53 instances
   simulated setup violations at 53 endpoints, 53 of them in the timer's list: {'sample input': 45, 'lane accumulate': 8}
     lane[9].sum_i[9]/D  timer -26.0 ps, 2 violations, short by up to 8.1 ps
     lane[45].sum_q[9]/D  timer -35.0 ps, 4 violations, short by up to 5.8 ps
     lane[61].sum_q[8]/D  timer -30.6 ps, 3 violations, short by up to 1.1 ps
   negative run: PASS (failed for the named reason)

The simulated misses are smaller than the timer's, 1 to 8 ps, because the worst carry depends on the data and the simulator takes the maximum field on the capture clock too.
The sample inputs fail as well, because the harness puts them at the mean arrival plus 500 ps, past what 680 ps leaves.

Hold at FF
==========

The path cut is the drain from lane 30's ``sum_q[15]`` to lane 29's, through one OAI21, which every pass toggles.
Its hold slack without derates is 44.958 ps; the copy of the FF delay file takes 54.958 ps off it in the minimum field (clock to QN 46.161 of 49.603 ps, the wire 0.785 ps, the gate 7.976 ps and the last wire 0.036 ps), and every other endpoint through those arcs keeps at least 25.3 ps.
The ``queue`` test then reports hold violations at that endpoint alone:

.. code-block:: text

   566 timing-check violations, 4 of them against the first two clock edges; after those: {'hold': 562} on 1 instances
   hold violations at the endpoint: 562, first at 1912.303 ns (clock edge 2295), limit 6.7 ps, short by up to 4.1 ps
   negative run: PASS (failed for the named reason)

The testbench itself passed: a hold violation is reported, not turned into an unknown.

Harness left out at FF
======================

The locked testbench, here release 2.3's copy, driving the netlist at the port's clock edge fails at once:

.. code-block:: text

   testbench: 41 error lines
     ERROR cycle 22: an input ready is high during internal reset
     ERROR cycle 10240: res_out word changed or withdrawn before its transfer
   negative run: PASS (failed for the named reason)

Inputs changed on the port's edge reach the registers about 150 ps before their clock at FF, so they are taken a cycle early, without a timing-check violation; ``rst_n`` and ``res_out_ready`` run a cycle ahead of the testbench's model.

Bad inputs
==========

``scripts/check_negative_run.py`` rejected a passing FF run in each of its three modes, the SS run judged as a hold run, the setup list taken at 833 ps (the loop's worst slack not negative), the hold run given the SS delay file (annotation differs) and a missing folder; ``scripts/cut_hold_path.py`` refused a cut larger than the path and the SS delay file (its delays differ from the timer's).
