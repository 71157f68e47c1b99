====================================
Run 31: power under delays, obtained
====================================

Sign-off's power check reads a zero-delay run of the workload, so the 31.68 mW of logic at 1,200 MHz on release 2.3's layout leaves glitches out.
Release 2.4 asks for the same figure from the timed workload at TT at 833 ps on release 2.3's netlist, against the 34.9 mW goal (specification, Release 2.4, Power under delays).
Run record 29, the first attempt, left it open because the timed run with its activity written had not ended after 4 hours; this record holds the second and third.
Every run here used the netlist, TT delay file, harness figures, layout and parasitics of the release 2.4 build, copied into a build folder of its own.

Where the time goes
===================

We timed short runs at TT before any long one, with the activity recorded in different scopes and over different parts of the run.
The machine was shared with other place-and-route and sign-off runs (load 17 to 23 on 15 cores), so the times below are wall times of single runs and carry about 20% of noise.
The slowdown is against the same run with nothing recorded.

.. list-table:: Four-state run after reset (216 ns, 1.08 million time steps at 1 fs)
   :header-rows: 1

   * - Recording
     - Wall
     - Slowdown
   * - none
     - 2.4 s
     - 1
   * - simulator's activity file, the netlist's scope
     - 73.7 s
     - 31
   * - the same, the whole testbench
     - 78.2 s
     - 33
   * - the same, one SRAM macro's scope (6 ports)
     - 74.2 s
     - 31
   * - the same, the netlist's scope from 108 ns, and from 200 ns
     - 83.2 s, 77.8 s
     - 35, 32
   * - the same, the netlist's scope at 1 ps resolution (against 3.0 s without)
     - 7.1 s
     - 2.4
   * - value-change file of the whole design (601,830 variables, 45.8 MB)
     - 4.7 s
     - 1.9
   * - value-change file of the netlist's own nets (48,915 variables, 3.1 MB)
     - 7.1 s
     - 2.9

.. list-table:: First 2 us of the workload (40.5 million time steps)
   :header-rows: 1

   * - Recording
     - Wall
     - Slowdown
   * - none
     - 14.9 s
     - 1
   * - simulator's activity file, the netlist's scope
     - 2,942 s
     - 197
   * - the same, from 1 us
     - 2,913 s
     - 195
   * - the same, one SRAM macro's scope
     - 2,884 s
     - 194
   * - value-change file of the whole design (1.08 GB)
     - 86.1 s
     - 5.8
   * - value-change file of the netlist's own nets (188 MB, 10.9 million changes)
     - 102.8 s
     - 6.9
   * - the same, only from 1.5 us (134 MB)
     - 101.8 s
     - 6.8

The simulator's activity file costs the same whatever it records: one macro's six ports cost as much as the whole testbench, and recording only the last 16 ns as much as recording all 216 ns.
Its cost follows the simulated time, counted in time steps at which anything in the design changes: about 70 us a step in both runs (71 s over 1.08 million steps, 2,870 s over 40.5 million).
At 1 ps resolution, where steps merge, it costs 2.4 times instead of 31, but the delay file's values would be rounded, so that is no way out.
The workload holds about 50 million steps a microsecond once the lanes run, so the whole run would take about two days, which is why run 29 did not end.

A value-change file written by a recorder in the testbench (``$dumpvars`` of the netlist's scope at depth 1) holds the netlist's nets alone, 12 times fewer variables than the whole design, and its writing costs in proportion to the changes.
The recorder's presence costs far more, from time 0 and whether or not its window has opened: the first 2 us with the recorder in the design and its window on only the last 10 ns took 127 s against 15.3 s without it (8 times), and 119 s with the file itself opened only then, so the cost comes from the netlist's nets being made visible to the dump, not from writing.
Recording the last quarter of the 2 us cost as much as recording all of it (101.8 s and 102.8 s).
The long runs below show the same: a part's run reached its window at 0.40 us of simulated time a minute, and went at 0.30 us a minute inside it, against about 4.9 us a minute for the plain timed workload (run record 27).

Neither cost follows the number of recorded objects.
The activity file's follows the simulated time steps from time 0, and the value-change file's follows the simulated time from time 0 too, with about a third more for the changes it writes.
So no recording of this netlist over the workload comes near the plain run's 9.5 minutes, but the value-change file brings it from about two days to about two hours.

Method
======

Both attempts record the netlist's own nets with the same recorder and converter, and differ only in how the window is covered:

- Attempt 2 (``make timed-power``) records the whole window, the run from time 0 to its end, in one run.
- Attempt 3 (``make timed-power-parts``) cuts the window into four parts of 11.65 us of simulated time (the last one up to the run's end), runs each part from time 0 with the dump open only in its own part, side by side, and sums the parts' counts.

The recorder (``scripts/activity_recorder.py``) is bound into the testbench, so the testbench and harness are not edited.
It opens the dump one tick before its window and closes it one tick after, so that a change at a cut is seen by both neighbours whatever the order of events in that time step, and the counts take toggles after the window's start up to its end.
Without that overlap a clock edge that fell exactly on a cut of the four-state run was lost by both parts.
The simulator writes into a named pipe, and ``scripts/vcd_activity.py`` counts for every net the time at 0, 1 and unknown and the settled toggles between 0 and 1 as the changes come, as sign-off's count does, so no file is kept (the whole run's file would have been about 17 GB).
``scripts/timed_activity.py`` then checks that the parts come from runs with one end, start at time 0, each start where the one before it ended and the last end at the run's end, sums them and gives every cell pin its net's toggle rate and duty, macro bus pins included.

The converter was checked against the simulator's own activity file before any long run.
On the four-state run it gave the same time at 0, 1 and unknown and the same toggle count on all 49,321 nets, and on the first 2 us of the timed workload the same toggle count on every net (11,089,319 in all) and the same times within the 17 fs by which the simulator's file ended earlier.
Two parts cut at a clock edge of the four-state run gave exactly the activity of the whole run.

Each check was seen to fail on a bad input: the window check on the four parts with the second left out (a gap) and with the first given twice (an overlap), and the converter on a file whose run ended before the dump closed.

Runs
====

Attempt 2 was started at 05:06 and attempt 3 at 05:43, each through its make target and each beside the other within six simulator processes:

.. code-block:: text

   make TIMED_ALONE=1 -j 2 timed-power
   whole zero part 1: vcd activity: window 0 to 46600102500 ticks of 1 fs, 49321 nets, 760286458 value changes, 768653329 toggles, wall 2033 s
   power compare: logic 31.64 mW against sign-off's 31.68 mW, -0.13%, within 1%
   whole timed part 1: vcd activity: window 0 to 46600102500 ticks of 1 fs, 49321 nets, 966519443 value changes, 974238670 toggles, wall 8228 s
   timed run: PASS (typ field; 45447 cells, 472947 IOPATH, 132898 INTERCONNECT, 412816 timing checks annotated
     as in the file; 480 empty fields, all the file's own; clock arrivals within 0.0 ps of the timer;
     0 timing-check violations after the first edge, 105 against it)
   timed activity: 1 parts cover 0 to 46600102500 ticks once: 0-46600102500
   timed activity: window 46600.103 ns, 182203 of 182203 connected pins and ports matched (100.00%), 180559 with unknown time
   power breakdown: logic 34.58 mW, SRAM macros 33.61 mW with 18.00 mW added, total 86.19 mW
   power compare: logic 34.58 mW under delays against sign-off's zero-delay 31.68 mW, +9.16% added by delays
   power compare: 34.58 mW meets the 34.9 mW goal

.. code-block:: text

   make TIMED_ALONE=1 -j 5 timed-power-parts
   parts zero part 4: vcd activity: window 34950000000 to 46600102500 ticks of 1 fs, 49321 nets, 193326785 value changes, 195411243 toggles, wall 1406 s
   parts zero part 3: vcd activity: window 23300000000 to 34950000000 ticks of 1 fs, 49321 nets, 196214978 value changes, 198301586 toggles, wall 1485 s
   parts zero part 2: vcd activity: window 11650000000 to 23300000000 ticks of 1 fs, 49321 nets, 197931991 value changes, 200017661 toggles, wall 1586 s
   parts zero part 1: vcd activity: window 0 to 11650000000 ticks of 1 fs, 49321 nets, 172959431 value changes, 174922839 toggles, wall 1533 s
   power compare: logic 31.64 mW against sign-off's 31.68 mW, -0.13%, within 1%
   parts timed part 4: vcd activity: window 34950000000 to 46600102500 ticks of 1 fs, 49321 nets, 246280477 value changes, 248202321 toggles, wall 7673 s
   parts timed part 3: vcd activity: window 23300000000 to 34950000000 ticks of 1 fs, 49321 nets, 250084358 value changes, 252007809 toggles, wall 7983 s
   parts timed part 2: vcd activity: window 11650000000 to 23300000000 ticks of 1 fs, 49321 nets, 251296381 value changes, 253218436 toggles, wall 8101 s
   parts timed part 1: vcd activity: window 0 to 11650000000 ticks of 1 fs, 49321 nets, 219004954 value changes, 220810104 toggles, wall 8130 s
   timed activity: 4 parts cover 0 to 46600102500 ticks once: 0-11650000000, 11650000000-23300000000, 23300000000-34950000000, 34950000000-46600102500
   timed activity FAILED: .../parts_timed/part_3/counts.txt starts at 23300000000, not at 11650000000: a gap
   timed activity FAILED: .../parts_timed/part_1/counts.txt starts at 0, not at 11650000000: an overlap
   vcd activity FAILED: .../parts/checks_fail.txt.vcd: no $dumpoff, so the run was cut short
   power breakdown: logic 34.58 mW, SRAM macros 33.61 mW with 18.00 mW added, total 86.19 mW
   power compare: logic 34.58 mW under delays against sign-off's zero-delay 31.68 mW, +9.16% added by delays
   power compare: 34.58 mW meets the 34.9 mW goal


.. list-table::
   :header-rows: 1

   * - Attempt
     - Zero-delay check
     - Timed run
     - Whole command
     - Logic under delays
   * - 2, whole window in one run
     - 31.64 mW (-0.13%), 34 min
     - 2 h 17 min, one run passing the timed-run check
     - 2 h 18 min
     - 34.58 mW
   * - 3, four parts side by side
     - 31.64 mW (-0.13%), 23 to 26 min a part
     - 2 h 8 min to 2 h 16 min a part, each passing the timed-run check
     - 2 h 16 min
     - 34.58 mW

The timed runs pass the same check as every timed run of release 2.4 (every delay entry applied, clock arrivals on the timer's, no timing-check violation after the first edge), and write the same run summary as the release run's TT workload (55,942 cycles, 4,608 taps).
The four parts' toggles add up to the whole run's, 974,238,670 under delays and 768,653,329 at zero delay, so no change at a cut was lost or counted twice, and both attempts gave the same activity file, byte for byte, and the same figure.
Attempt 3 took as long as attempt 2, because every part pays the recorder's slowdown over the whole run: the part with the last quarter reached its window only after 89 minutes.
Cutting the window helps only where writing the changes is the cost, and here it is the recorder's presence, so more parts would not have been faster either.

The zero-delay check lands 0.04 mW under sign-off's figure although our rates are 0.12% higher (sign-off's simulator ran the clock at 834 ps, a rounding of its own, and its run ends at 46,656 ns).
The difference is in register data (-0.04 mW): the chains, where the testbench's random traffic differs between the two simulators (10,951 upstream words here, 10,963 in sign-off's run), and the registers without reset, which start unknown here and count no toggle until they are loaded.

Result
======

The logic power at 1,200 MHz under delays is 34.58 mW on release 2.3's netlist, 0.32 mW (0.9%) under the 34.9 mW goal, so the goal is met with little to spare.
Delays add 2.90 mW to sign-off's zero-delay 31.68 mW (9.2%), and 2.94 mW to the zero-delay run of the same method.

.. list-table:: Logic power at 1,200 MHz at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - Sign-off, zero delay
     - Same method, zero delay
     - Under delays
     - Added by delays
   * - clock tree buffers
     - 3.206
     - 3.206
     - 3.206
     - 0.0%
   * - clock gates
     - 2.854
     - 2.857
     - 2.852
     - -0.1%
   * - register clock pins
     - 8.520
     - 8.528
     - 8.528
     - +0.1%
   * - register data
     - 7.257
     - 7.215
     - 7.537
     - +3.9%
   * - combinational logic
     - 8.698
     - 8.686
     - 11.289
     - +29.8%
   * - hold buffers
     - 0.631
     - 0.632
     - 0.643
     - +1.9%
   * - repair buffers, port buffers, leakage
     - 0.514
     - 0.514
     - 0.523
     - +1.8%
   * - logic
     - 31.678
     - 31.638
     - 34.579
     - +9.2%

The clock network does not change, as it must: the tree and the gates switch once an edge, and the clock pins see no glitch.
All of the 2.90 mW is in the lane array, whose data power rises from 12.48 to 15.38 mW (+23%): its combinational logic (+2.59 mW in all), the lanes' sign select and carry chains, which can pass through several values in a cycle because the command, the sample and the carries arrive at different times, and the register data pins that it drives (+0.28 mW).
A change that adds logic or delay to the lane loop would therefore need this figure again before its power is claimed.
Every other unit moves by 0.02 mW or less, and the SRAM model's figure by less than 0.1%.

What was not run or checked
===========================

- Only the workload at TT at 833 ps on release 2.3's netlist was run; release 2.2's netlist and the 1,000 MHz grade were not run under delays.
- The SRAM power rests on the kit's model and stays an estimate, as in every record.
- The delay file holds no OCV derate, so the glitches are those of typical delays; at SS and FF the delays and glitch widths differ and were not run.
- The value-change file of each run was read as it came and not kept, so a converter fault found later would need the run again; the converter was checked against the simulator's own file on the two short runs above, not on a whole run.
- ``make timed-power`` stays outside ``make signoff`` and its budget, and took 2 h 18 min on two simulator processes (one timed, one zero-delay) and two converters.
- The short runs of part 1 were timed once each on a shared machine; their factors are good to about 20%.
