===========================================================
Run 42: the derivative with its lanes' operands rewritten
===========================================================

Run record 41 left the derivative's logic power at 32.14 mW at zero delay, over the 32.0 mW planned, and at 35.18 mW under delays, over the 34.9 mW goal.
Run record 40 found 89% of the glitch power in the ripple of the lanes' lower ten bits and in the drain and load multiplexer behind it, and proposed the lane's own structure as the fix (specification, Release 3.1, Power).
This record is that fix built into the derivative as its second attempt under delays, after the density of run record 41, and judged as the first was: at global route, on the routed layout by sign-off in both grades, by the phase sweep, and by the method of the power under delays.

Change
======

- ``eco/compact_lanes.patch`` rewrites ``ce_lane.sv`` of release 2.3's patched copy: a drain loads the next lane's sum through the adder's base input with both terms and the pending carry forced to zero, so the adder drives the sum registers directly and the multiplexer after it goes.
- The derivative is synthesized from the patched copy with that lane, in its own build folder (``Makefile``, section Synthesis; commit ``bcebc71``). Releases 2.2 and 2.3 keep their netlists, and no layout setting changes.
- Both compact sign-off configurations read the derivative's own netlist as ``[files] synth``; their ``design`` stays release 2.3's patched copy, so sign-off's bench runs the unchanged function's testbench on the new netlists.
- The flow's equivalence check (``make VARIANT=compact equiv``), which proves the placed netlist with its scan stitched equal to the patched RTL, is now one of the derivative's checks in ``make signoff``.

Synthesis wrote 34,279 cells (sign-off's size check counts 34,269) against 39,690 for release 2.3's netlist, with its own estimate of the 833 ps clock met by 2 ps.

The layout was built in the main build at ``bcebc71`` on eight threads, the whole flow from the floorplan to the GDS in 1 min 55 s, and judged by sign-off in both grades with the record renewed, by every own check of the derivative and by the phase sweep (``make VARIANT=compact ir-phases``, scripts of ``238820a``).

Global route
============

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Run record 41
     - Lanes rewritten
   * - Overflowing gcell edges, each one track over
     - 6
     - 6, two of them at the tightest area, x 171.0 to 173.3 um, y 0 to 2.3 um
   * - M7 resource left to signals, demand
     - 476,270, 36,836
     - 476,270, 34,419
   * - Wire length
     - 379,828 um
     - 364,247 um
   * - Worst setup at SS at 833 ps (estimate)
     - +13.4 ps (chain port)
     - +32.3 ps

The overflow stands where run record 41 found it, at the south end of the fourth SRAM pair's gap where the SRAMs' pins meet the channel, and the router cleared it with no violation.

Routed layout and sign-off
==========================

.. code-block:: text

   SIGNOFF PASS guahayona_ce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Both runs fed each rail at its worst phase of run record 41 (VDD 0.019 um, VSS 21.619 um), which the sweep below confirms for this layout, and renewed the record in ``runs/signoff.csv`` (commit ``e522d8a``); the record check reads N/A in a run that writes it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run record 41
     - Lanes rewritten
     - Budget
   * - Setup at SS at 833 ps, worst class
     - +38.3 ps (sample input)
     - +43.4 ps (lane accumulate); scan chain +48.4, control +51.2, sample input +65.5, reset +75.9, chain port +146.8
     - +25 ps in every class
   * - Setup at SS at 1,000 ps
     - +178.3 ps
     - +185.2 ps (straps' 1 ns bound)
     - 
   * - Hold at FF
     - +9.5 ps
     - +8.1 ps
     - met
   * - Insertion, SS / TT / FF
     - 275 / 215 / 188 ps
     - 263 / 203 / 175 ps
     - 350 ps
   * - Skew, SS / TT / FF
     - 43 / 35 / 32 ps
     - 36 / 27 / 25 ps
     - 80 ps
   * - Port registers from the mean arrival, SS / TT / FF
     - 9.2 ps
     - 8.3 / 5.5 / 6.2 ps, 0 of 625 over
     - 30 ps
   * - Placed cells, cell area
     - 46,080, 7,224.5 um2
     - 40,821, 7,125.4 um2
     - 7,350 um2
   * - SLVT share
     - 6.9%
     - 7.4% (3,020 cells)
     - 28%
   * - Routed wire, router violations, deck
     - 293,861 um, 0, 0
     - 283,298 um, 0, 0
     - 
   * - Logic power at TT on the workload, zero delay, 1,200 MHz / 1,000 MHz
     - 32.14 / 26.8 mW
     - 31.03 / 25.88 mW
     - 32.0 mW planned, 32.5 accepted, at 1,200 MHz

The sum registers of the lanes now take the adder's output directly, and the worst setup class is the lane accumulate path at +43.4 ps, from a lane's command register through its adder; the sample input paths, worst in run record 41, gained 27 ps as the lanes shrank around them.

.. image:: ../doc/floorplan_compact.png
   :width: 600

The derivative's routed layout with its lanes rewritten, every cell colored by its unit (``make VARIANT=compact readme-picture`` on this layout, which the release run of run record 43 rebuilt byte for byte): the lane groups in the north band at density 0.70, as in run record 41, over the unchanged SRAM row.

Every own check of the derivative passed on this layout and failed on its bad input: floorplan and placed design, clock tree at three corners, scan shift through all 16 chains, the four-state run, views at three corners in both modes, hand-off constraints, row timing, lane groups, pin order, reset state, the derivative's placement faults, and the flow's equivalence check (``equivalence: PASS``).

The drop at every phase
=======================

``make VARIANT=compact ir-phases`` on this layout, each grade's 24 phases by sign-off's own ir check (three at a time for each grade, both grades side by side):

.. code-block:: text

   guahayona_ce_compact (1,000 MHz)                  guahayona_ce_compact_1200
   VDD phase  feed rows            drop %            VDD phase  drop %
    0.000     43.200 86.400 129.600  0.9221            0.000    1.1034
    0.009     43.209 86.409 129.609  0.9221            0.009    1.1036
    0.019     43.219 86.419          1.9069 worst      0.019    2.2857 worst
    0.919     44.119 87.319          1.8370            0.919    2.2020
    1.819     45.019 88.219          1.7697            1.819    2.1213
    2.141     45.341 88.541          1.7684            2.141    2.1199
    2.151     2.151 45.351 88.551    1.7639            2.151    2.1143
    2.719     2.719 45.919 89.119    1.7147            2.719    2.0553
    3.600     3.600 46.800 90.000    1.6400            3.600    1.9657
    7.200     7.200 50.400 93.600    1.4344            7.200    1.7194
   10.800     10.800 54.000 97.200   1.2166           10.800    1.4583
   14.400     14.400 57.600 100.800  1.0063           14.400    1.2063
   18.000     18.000 61.200 104.400  0.8471           18.000    1.0154
   21.600     21.600 64.800 108.000  0.6966           21.600    0.8350
   25.200     25.200 68.400 111.600  0.6626           25.200    0.7937
   28.800     28.800 72.000 115.200  0.7050           28.800    0.8446
   32.400     32.400 75.600 118.800  0.7491           32.400    0.8970
   36.000     36.000 79.200 122.400  0.7886           36.000    0.9440
   39.600     39.600 82.800 126.000  0.8516           39.600    1.0193
   40.519     40.519 83.719 126.919  0.8526           40.519    1.0204
   41.419     41.419 84.619 127.819  0.8700           41.419    1.0413
   42.319     42.319 85.519 128.719  0.8989           42.319    1.0757
   VSS phase  feed rows (VSS)      drop %            VSS phase  drop %
    0.000     21.600 64.800 108.000  0.7081            0.000    0.8489
    3.600     25.200 68.400 111.600  0.7199            3.600    0.8620
    7.200     28.800 72.000 115.200  0.7546            7.200    0.9037
   10.800     32.400 75.600 118.800  0.8280           10.800    0.9916
   14.400     36.000 79.200 122.400  0.8684           14.400    1.0397
   18.000     39.600 82.800 126.000  0.9227           18.000    1.1046
   18.919     40.519 83.719 126.919  0.9180           18.919    1.0989
   19.819     41.419 84.619 127.819  0.9559           19.819    1.1441
   20.719     42.319 85.519 128.719  0.9827           20.719    1.1763
   21.600     43.200 86.400 129.600  1.0030           21.600    1.2004
   21.609     43.209 86.409 129.609  1.0031           21.609    1.2006
   21.619     43.219 86.419          1.9167 worst     21.619    2.2974 worst
   22.519     44.119 87.319          1.8433           22.519    2.2094
   23.419     45.019 88.219          1.7726           23.419    2.1247
   23.741     45.341 88.541          1.7713           23.741    2.1233
   23.751     2.151 45.351 88.551    1.7674           23.751    2.1186
   24.319     2.719 45.919 89.119    1.7160           24.319    2.0570
   25.200     3.600 46.800 90.000    1.6579           25.200    1.9873
   28.800     7.200 50.400 93.600    1.4467           28.800    1.7341
   32.400     10.800 54.000 97.200   1.2260           32.400    1.4696
   36.000     14.400 57.600 100.800  1.0240           36.000    1.2276
   39.600     18.000 61.200 104.400  0.8581           39.600    1.0287

The phase is the height of a VDD strap of the chip modulo 43.2 um, and the VSS rows stand 21.6 um above it; each rail's worst stays 0.01 um past the top end of its M7 straps, where it has two feed rows, at ``clkbuf_leaf_35`` near the band's top (134.2, 121.8 um).
Against run record 41 the worst drop fell from 2.10% / 2.09% to 1.91% / 1.92% at 1,000 MHz and from 2.52% / 2.51% to 2.29% / 2.30% at 1,200 MHz, by the band's lower current, and every phase of both rails in both grades is under the 2.7% planned.
Sign-off's own runs, fed at those phases, read the same figures (``drop/VDD 2.2857 %``, ``drop/VSS 2.2974 %`` at 1,200 MHz).
``scripts/ir_phase_judge.py`` (``make VARIANT=compact ir-phases-judge``) passed on these sweeps: every rail within 3.0% at its worst phase, and the setup feeding each rail at its worst phase over both grades, 94 points a rail.
It failed on its two bad inputs, a limit of 2.0% and a setup fed at release 3.0's phase of 25.0 um (``ir phase judge FAILED: ... does not feed VDD at its worst phase 0.019 um``).

These sweeps ran in the main build beside a second start of the same 1,000 MHz sweep that stopped on its first run (a configuration written twice at once, ``no report.json (signoff exit 2)``), which may have emptied some of the first sweep's run folders after their figures were read.
The release run's sweep, in a build of its own on the same layout (its final DEF equal to this one byte for byte), read every row of both grades' tables the same (44 a grade) and judged them the same (run record 43).

Power under delays
==================

``make VARIANT=compact TIMED_ALONE=1 timed-power`` on this layout in the main build, the whole window of the workload at TT at 833 ps, with the timed harness of commit ``b22de3a`` (run record 43), whose timed run passed its own check (``412858 timing checks judged from the first edge, 0 violated``, 20 edges of first reset, ``BENCH PASS``).
The zero-delay run took 1,475 s and the timed run 6,633 s on one core each, beside the release run of run record 43.

.. list-table:: Logic power at 1,200 MHz on the workload at TT, the whole window
   :header-rows: 1

   * - Figure
     - Run record 41
     - Lanes rewritten
   * - Sign-off's zero-delay figure
     - 32.14 mW
     - 31.03 mW
   * - The method's zero-delay run (against sign-off)
     - 32.11 mW (-0.12%)
     - 31.00 mW (-0.11%)
   * - The method's run under delays
     - 35.14 mW
     - 33.30 mW
   * - What delays add on the method's scale
     - 3.04 mW
     - 2.30 mW
   * - Judged against the goal: sign-off's figure plus what delays add (design review, release 3.1, S5)
     - 35.18 mW, 0.28 over
     - 33.34 mW, 1.56 mW under the 34.9 mW goal

.. code-block:: text

   power compare: logic 31.00 mW against sign-off's 31.03 mW, -0.11%, within 1%
   power compare: logic 33.30 mW under delays against sign-off's zero-delay 31.03 mW, +7.31% added by delays
   power compare: 33.30 mW meets the 34.9 mW goal

By group, the delays add 1.93 mW in combinational logic (+24.4%) and 0.32 mW at the registers' data pins, and by unit 2.27 mW in the lane array, against 3.06 mW of glitches in release 3.0's lanes (run record 37); the rest of the block moves by less than 0.02 mW.
So the second attempt meets the goal under delays, and with it the zero-delay figure falls under the 32.0 mW planned: the rewrite took 1.11 mW off at zero delay and 0.74 mW off what delays add, close to run record 40's 1.15 and 0.73 mW over one microsecond of the workload.
The timed run's window is 1.25 ns longer than the zero-delay run's (46,601.352 against 46,600.103 ns), the time that the harness holds both clocks, and each figure is the power over its own window.

Not run or not checked
======================

- The one-lane model and the part runs of run record 40 were not repeated; the whole window replaces them.
