=========================================================
Run 40: where the derivative's glitch power goes
=========================================================

Run record 37 found 35.54 mW of logic power at 1,200 MHz on the derivative under delays, against sign-off's zero-delay 32.47 mW, with all of the 3.06 mW in the lane array and 2.75 mW of it combinational.
Before changing anything for it, we broke the difference down by class of the lanes' nets and timed when each class's inputs arrive (specification, section Release 3.1, Power).
The activity is run record 37's whole window (the workload at TT at 833 ps over 46.6 us, timed and at zero delay, in the build of that record), and the layout, netlist and delay file are release 3.0's (commit ``210a230``), which equal those of that build byte for byte.

Method
======

``make VARIANT=compact timed-glitches`` reads the activity of ``make timed-power`` and runs no simulation.
``scripts/glitch_breakdown.py`` gives every net of the netlist a class, from the lane registers' names and the logic between them:

- broadcast symbol and enables: the outputs of each lane's command copy and the buffers, inverters and gates that they alone drive;
- sign select outputs: logic that the lane's sample and symbol reach but not its sums;
- first-cycle load: the gate that clears one sum bit in the first cycle;
- lower and upper adder sums and carries: the rest of the logic between the sums and their registers, split at bit 10 and by cell (full adder sum, XOR and XNOR are sums, everything else carries, inverters follow their input);
- accumulator inputs: the nets on the D pins of the sum and pending-carry registers (the drain and load mux outputs);
- lane register outputs, the rest of the lanes (sample line, lane clocks) and everything outside the lanes.

Each class is priced the way the power script prices activity: ``scripts/power_analysis.tcl`` runs on the zero-delay activity with the pins of that class's nets given their timed activity, so a class pays for the switching of its nets' loads and the internal power of the cells that drive and read them, against the zero-delay activity alone.
The arrivals come from the router's timer on the final database with the typical parasitics of the 1,200 MHz sign-off run, at TT and without derates as in the delay file (``scripts/glitch_arrivals.tcl``), and count from the mean clock arrival at the lane registers, 195.3 ps after the edge at ``clk``.
The script fails on a missing file, a counts file cut short and an unparsed line, and was seen to fail on two bad inputs:

.. code-block:: text

   glitch breakdown FAILED: ../build/fail/short_counts.txt: 50340 nets, the header says 50341 (file cut short?)
   glitch breakdown FAILED: ../build/fail/bad_arrivals.txt line 5: not a pin's arrivals: '_43541_.Y 280.4 278.8 260.2 late\n'

Its first run on the real table failed too, on 41 pins whose earliest arrival the timer leaves infinite, which the arrival script now writes as none, as it does for the 13,358 pins that no timed path reaches.

Breakdown
=========

.. list-table:: What delays add, by class, at 1,200 MHz (toggles a cycle over all 96 lanes)
   :header-rows: 1

   * - Class
     - Nets
     - Zero delay
     - Timed
     - Added toggles
     - Added mW
     - Share
   * - broadcast symbol
     - 470
     - 207.5
     - 207.5
     - 0.0
     - 0.000
     - 0%
   * - broadcast enables
     - 1,344
     - 1.8
     - 2.0
     - 0.2
     - 0.000
     - 0%
   * - sign select outputs
     - 3,141
     - 1,507.0
     - 1,747.7
     - 240.7
     - 0.261
     - 8.4%
   * - first-cycle load
     - 2,365
     - 1,058.8
     - 1,058.9
     - 0.2
     - 0.000
     - 0%
   * - lower adder sums
     - 3,790
     - 1,890.3
     - 3,096.3
     - 1,206.0
     - 0.850
     - 27.4%
   * - lower adder carries
     - 4,610
     - 2,369.5
     - 3,528.2
     - 1,158.7
     - 0.889
     - 28.7%
   * - upper adder sums and carries
     - 4,186
     - 249.2
     - 313.8
     - 64.5
     - 0.056
     - 1.8%
   * - accumulator inputs
     - 4,236
     - 1,259.0
     - 2,320.7
     - 1,061.7
     - 1.020
     - 32.9%
   * - lane register outputs, sample line, lane clocks
     - 10,016
     - 3,493.3
     - 3,493.5
     - 0.2
     - -0.016
     - -0.5%
   * - outside the lanes
     - 16,183
     - 1,938.5
     - 1,983.9
     - 45.4
     - 0.047
     - 1.5%
   * - sum of the classes
     - 50,341
     - 13,975.0
     - 17,752.7
     - 3,777.7
     - 3.107
     - 100.2%

.. code-block:: text

   glitch breakdown: logic 32.435 mW at zero delay and 35.536 mW under delays, +3.101 mW; classes sum to +3.107 mW (100.2%); SRAM macros +0.000 mW
   glitch breakdown: against sign-off's zero-delay 32.473 mW the timed run adds +3.063 mW; sign-off's figure plus the method's own difference is 35.574 mW

The classes add up to the method's own difference within 0.2%, so pricing them one at a time loses nothing.
That difference, 3.10 mW, is 0.04 mW more than run record 37's 3.06 mW, which sets the timed figure against sign-off's zero-delay run; on sign-off's scale with the method's offset taken out, the derivative reads 35.57 mW under delays.
Of the 3.11 mW, 2.76 mW (89%) is the lower ten bits' adder and the D pins it feeds, 0.26 mW the sign select, and the broadcast symbol and enables add nothing: they are register outputs and buffers, which do not glitch.

Cause
=====

The lower part of each lane's add (ten bits of the sum and two 8-bit terms) is built as a row of full adders that reduces the three operands to two, then a ripple of full adders and inverters for the carries.
Its glitches grow with the bit, as a ripple's do: each bit's D pin switches once more for every change of the carry that ripples into it.

.. list-table:: The sum registers' D pins by bit, over the 192 sums (toggles a cycle, arrival in ps from the lanes' clock)
   :header-rows: 1

   * - Bit
     - Zero delay
     - Timed
     - Added
     - Latest arrival
   * - 0
     - 0.439
     - 0.530
     - 0.091
     - 237.5
   * - 1
     - 0.481
     - 0.667
     - 0.186
     - 239.2
   * - 3
     - 0.487
     - 0.859
     - 0.372
     - 302.8
   * - 5
     - 0.473
     - 0.971
     - 0.498
     - 363.4
   * - 7
     - 0.503
     - 1.074
     - 0.570
     - 419.0
   * - 8
     - 0.687
     - 1.508
     - 0.822
     - 438.3
   * - 9
     - 0.479
     - 1.393
     - 0.914
     - 454.4
   * - pending carry
     - 0.467
     - 0.886
     - 0.419
     - 445.2
   * - 10 to 19
     - 0.000 to 0.260
     - 0.000 to 0.271
     - 0.050 at most
     - 216.5 to 378.9

The inputs of the lanes arrive together: the outputs of the symbol, sample, sum and pending-carry registers settle 44 to 80 ps after the lanes' clock (5th to 95th percentile), the symbol copies at a median of 62 ps beside the samples' 65 ps and the sums' 67 ps.
The carries then take about 27 ps a bit, and the window in which a net can switch grows from the adder's first row to its last:

.. list-table:: Latest arrival of each class's nets, ps from the lanes' clock
   :header-rows: 1

   * - Class
     - 5%
     - 50%
     - 95%
     - Latest
   * - lane register outputs (symbol, sample, sum)
     - 44 to 58
     - 62 to 67
     - 71 to 77
     - 98
   * - broadcast symbol (with its inverters)
     - 51.4
     - 75.9
     - 110.4
     - 152.6
   * - first-cycle load
     - 104.0
     - 125.5
     - 151.1
     - 229.8
   * - sign select outputs
     - 121.2
     - 138.9
     - 160.8
     - 203.7
   * - lower adder carries
     - 160.3
     - 234.5
     - 419.7
     - 466.4
   * - lower adder sums
     - 178.8
     - 227.8
     - 406.6
     - 459.8
   * - accumulator inputs
     - 219.1
     - 318.8
     - 451.1
     - 480.6

Two lesser spreads sit ahead of the ripple.
Each lane drives the complement of each symbol bit from one inverter with 20 to 24 loads, which puts it about 30 ps behind the symbol itself (median 94 ps against 62 ps in the same arrival table), so the sign select's inputs lie 35 ps apart at the median (53 ps at the 95th percentile): that is the sign select's 0.26 mW.
The sum operand comes from its register through the first-cycle gate about 13 ps before the sign-selected terms (medians 125.5 and 138.9 ps), which shows as the 0.09 added toggles of bit 0, where no carry ripples.

So the largest classes are not caused by late inputs from the broadcast: balancing the symbol's arrival by placement or buffering, or registering it nearer the lanes, reaches the sign select's 0.26 mW and part of the first adder row, at most about 0.5 mW.
The ripple itself is the cause of about 2.2 mW, and its glitches are then paid twice more: on the drain and load mux that the adder's sums pass through (AO32, OAI22 and AO331 cells, one for each bit), and on the registers' D pins behind it.
The accumulator inputs' 1.02 mW is 0.21 mW of switching on the D nets and 0.81 mW of internal power in the mux cells and the registers' data pins; the registers' own share is about 0.30 mW (register data, +0.27 mW in run record 37).

Fix
===

The largest class, the accumulator inputs, is the ripple's glitches passed on through the drain and load mux, so we propose taking the mux out from behind the adder (``eco/compact_lanes.patch``, a structural rewrite of ``ce_lane.sv``).
A drain loads the next lane's sum through the adder's own base input, with both sign-selected terms and the pending carry forced to zero, and the first cycle still clears the sum; the adder then drives the registers' D pins directly, and the pending-carry register alone keeps a mux.
The registers, their next-state functions and the clock gates do not change, so the lane is equivalent to release 2.3's patched RTL, and the drain data and the drain bit come straight from registers, so the mux moves to where nothing glitches.

A wider carry network (prefix or carry select over the ten bits) would attack the ripple itself, but the breakdown prices it as a loss: a net of the lower adders costs about 0.74 uW for each toggle a cycle, so each net that it adds to all 192 adders costs about 0.07 mW at the zero-delay rate of 0.5 toggles a cycle, and a ten-bit prefix stage adds 30 to 40 nets an adder (2 to 3 mW) to save at most about 1 mW of glitches.

Estimate from the breakdown
---------------------------

The D nets and the registers' data pins would still see the sums' glitches (0.21 + 0.30 mW of the 1.02 mW), and the mux cells' share, about 0.5 mW, would go.
At zero delay the mux cells go as well, and the sign select takes the drain gating in cells of the same count.

Judged on one lane
------------------

One lane was synthesized alone in both forms with the project's cells and a 833 ps clock, given delays at TT from its pin loads (no wires, the clock gates' delay set to zero as a balanced tree would give), and run with a neighbour lane behind it for 4,480 cycles of workload-like commands (96 cycles of shift and drain, then 1,024 of shift and accumulate with a random symbol and sample) at zero delay and under delays; its nets' toggles were priced by the router's power report at TT.

.. list-table:: One lane, logic power at 1,200 MHz (uW)
   :header-rows: 1

   * - 
     - Present lane
     - Rewritten lane
   * - zero delay
     - 168.92
     - 163.35
   * - under delays
     - 178.76
     - 170.46
   * - added by delays
     - 9.84
     - 7.11
   * - combinational, zero delay and under delays
     - 38.08 and 46.78
     - 33.63 and 39.60
   * - toggles a cycle, zero delay and under delays
     - 80.0 and 93.8
     - 74.8 and 83.8

The model has no wires, so its glitches are about a third of the layout's (0.94 mW for 96 lanes against 3.06 mW), but both forms are treated alike: the rewrite takes 31% off the lane's combinational glitches and 12% off its combinational power at zero delay.

Judged on the layout, on a part of the window
---------------------------------------------

Both forms were then laid out with the derivative's flow and settings, from the patched copy as ``make VARIANT=compact`` makes it, with the lane patch applied to the checkout for the second (three threads; the first rebuilt release 3.0's netlist, final DEF and delay file byte for byte).
Each netlist ran the workload at TT at 833 ps from time 0 with the recorder of ``make timed-power``, the dump open over one part of the window (3.0 to 4.0 us and 7.0 to 8.0 us, 1,200 cycles each while the lanes accumulate) and the run ended as the part closed, once with the TT delay file behind the harness and once at zero delay.
Each part's counts were priced by ``scripts/power_analysis.tcl`` on its own layout and typical extraction.
Every delay entry was annotated, the harness reported no error, and no timing check fired after the netlist's first edge in any timed run (631 and 98 at it, all before 0.61 ns).

.. list-table:: Logic power at 1,200 MHz over two parts of the workload (mW)
   :header-rows: 1

   * - 
     - Release 3.0
     - Rewritten lane
     - Change
   * - zero delay, 3.0 to 4.0 us
     - 33.465
     - 32.540
     - -0.925
   * - under delays, 3.0 to 4.0 us
     - 36.660
     - 35.278
     - -1.382
   * - added by delays, 3.0 to 4.0 us
     - 3.195
     - 2.738
     - -0.457 (-14%)
   * - zero delay, 7.0 to 8.0 us
     - 33.451
     - 32.518
     - -0.933
   * - under delays, 7.0 to 8.0 us
     - 36.635
     - 35.234
     - -1.401
   * - added by delays, 7.0 to 8.0 us
     - 3.184
     - 2.716
     - -0.468 (-15%)
   * - toggles over 3.0 to 4.0 us, zero delay and under delays (millions)
     - 17.48 and 22.15
     - 15.38 and 19.18
     - 
   * - placed cells, cell area
     - 46,735, 7,289.0 um2
     - 40,772, 7,102.0 um2
     - -5,963, -187.0 um2
   * - SLVT
     - 5.2%
     - 7.4%
     - 
   * - router's timer at the closing stage: setup at SS at 833 ps, hold at FF
     - +38.2 ps, +11.8 ps
     - +39.3 ps, +12.9 ps
     - 
   * - chain ports after the closing stage, worst own-side margin
     - +7.8 ps
     - -0.6 ps (one path)
     - 

The breakdown of the first part on each layout (``scripts/glitch_breakdown.py`` on the part's counts, layout and arrivals) shows where the glitches went.
In the rewritten lane the D pins switch more under delays than before (bit 5 adds 0.72 toggles a cycle against 0.53), because the mux had filtered the narrowest pulses, but the mux cells and the inverters that fed them are gone, and the sign select, now gated by the drain bit, glitches less.
The first-cycle gate has merged into the base's mux, whose nets carry no glitch.

.. list-table:: What delays add over 3.0 to 4.0 us, by class (mW)
   :header-rows: 1

   * - Class
     - Release 3.0
     - Rewritten lane
   * - sign select outputs
     - 0.267
     - 0.212
   * - lower adder sums and carries
     - 1.787
     - 1.140
   * - accumulator inputs (the D nets)
     - 1.052
     - 1.337
   * - upper adder
     - 0.058
     - 0.004
   * - the rest of the lanes and outside them
     - 0.037
     - 0.053
   * - sum of the classes (the method's own difference)
     - 3.202 (3.195)
     - 2.746 (2.737)

Release 3.0's parts add 3.20 and 3.18 mW against the whole window's 3.10 mW, and the two parts give the same change within 0.02 mW, so a part stands for the window within a few percent.
The whole window at zero delay was run too, by the method of ``make timed-power`` (one run, converted by ``scripts/timed_activity.py``, 100% of the pins matched): 31.53 mW with the rewritten lane against the method's 32.44 mW on release 3.0, 0.90 mW less.
On sign-off's scale the derivative then reads about 32.47 - 0.90 = 31.6 mW at zero delay, under the 32.0 mW planned, and, if the parts' change under delays holds over the window, about 35.57 - 1.38 = 34.2 mW under delays, 0.7 mW under the 34.9 mW goal.
Of the 1.38 mW, 0.46 mW is glitches, close to the 0.5 mW that the breakdown gave the mux cells, and 0.93 mW is zero-delay power: synthesis builds the lanes with about 56 fewer cells each, because the drain no longer needs a mux for every bit after the adder.

On the layout of release 3.1's grid
-----------------------------------

The main line has since moved the derivative to a grid at half the M7 pitch with the band placed at density 0.70 (32.14 mW at zero delay by sign-off).
We built that layout again with and without the lane patch (one thread, so the layout may differ in detail from the main line's eight-thread build) and ran the same first part.

.. list-table:: Logic power at 1,200 MHz over 3.0 to 4.0 us, the main line's grid and density (mW)
   :header-rows: 1

   * - 
     - Main line
     - Rewritten lane
     - Change
   * - zero delay
     - 33.128
     - 31.982
     - -1.146
   * - under delays
     - 36.261
     - 34.381
     - -1.880
   * - added by delays
     - 3.133
     - 2.399
     - -0.734 (-23%)
   * - placed cells, cell area
     - 46,080, 7,224.5 um2
     - 40,821, 7,125.4 um2
     - -5,259, -99.1 um2
   * - SLVT
     - 6.9%
     - 7.4%
     - 
   * - router's timer at the closing stage: setup at SS at 833 ps, hold at FF
     - +35.9 ps, +9.4 ps
     - +43.4 ps, +8.1 ps
     - 
   * - chain ports after the closing stage, worst own-side margin
     - +25.1 ps
     - +43.4 ps
     - 

Both timed runs annotated every delay entry, and no timing check fired after the netlist's first edge (873 and 604 at it).
On this layout the rewrite saves more. Its whole window at zero delay, by the same method, reads 31.00 mW (the main line's own whole-window run was stopped unfinished at the end of this work, and sign-off reads 32.14 mW on the main line's build). Scaled to the whole window as release 3.0's parts are (3.10 mW over 3.20 mW), the added 2.40 mW gives about 31.0 + 2.3 = 33.3 mW under delays.

Equivalence
-----------

- The rewritten lane, synthesized, was proved equal to the present ``ce_lane.sv`` by the equivalence checker, and a copy whose pending carry is not cleared in a drain was found different (``sum_i[10]``).
- The whole design synthesized from release 2.3's patched copy with the lane rewritten (34,279 cells against 39,690) was proved equal to release 2.3's patched RTL by the equivalence checker, with ``scan_en`` held at 0 and the ten macros compared at their pins, in 19 s.

What it changes
---------------

The derivative's netlist is today the one synthesized for release 2.3 (``eco/eco.mk``), so the rewrite needs its own synthesis for the derivative only, so that releases 2.2 and 2.3 rebuild byte for byte:

- the patch, applied by make to the derivative's copy of the patched checkout (``Makefile``, the compact branch of the synthesis section, and ``eco/eco.mk`` for the copy), selected by ``VARIANT=compact`` only;
- ``signoff/guahayona_ce_compact.toml`` and ``signoff/guahayona_ce_compact_1200.toml``: ``[files] synth`` names the derivative's own netlist, while ``design`` stays release 2.3's patched copy, so that sign-off's equivalence check proves the derivative against release 2.3's RTL;
- the specification's section on the derivative, with the lane's operands, and its design review.

No layout setting changes.

Not run or not checked
======================

- The rewritten lane's figure under delays over the whole window: the timed run of ``make timed-power`` takes about 2 h 10 min and was not made; only its zero-delay run was. The parts above are one run each at zero delay and under delays; the rest of the workload (the capture, the second received channel) was not run.
- Sign-off of the rewritten layout in either grade, its own checks (scan shift, the four-state run, clock tree, row timing, views, IR drop) and the timed functional runs: none was run. The router's closing stage left one chain-port path 0.6 ps over its own-side budget, which row timing must judge, and SLVT rose from 5.2% to 7.4% of cells.
- The testbench was not run to its end on the rewritten netlists, since the parts stop at 4 and 8 us (the harness reported no error up to there); the synthesized netlist was proved equal to release 2.3's patched RTL, the routed one was not.
- Balancing the symbol's complement at the sign select (about 0.26 mW at most) was estimated, not tried.
- The one-lane model has no wires and a balanced ideal clock; it served only to compare the two forms before the layouts were built.
- The judging scripts (the part runs, the one-lane testbench and its pricing) stand in the build folder and are not part of the project; ``make timed-glitches`` was run by hand with the make rule's arguments on run record 37's folders, which the rule would otherwise have rebuilt.
