===========================================================
Run 41: the derivative's grid for every phase of the straps
===========================================================

Run record 38 found release 3.0's drop over 3% at 1,200 MHz wherever a rail has only two feed rows, up to 3.40% on VDD and 3.43% on VSS, and showed that the M7 straps above the upper row take nearly all of it.
This record is the derivative's grid redesigned for those phases, with the band placed at the density that run record 34 found cheapest, judged at global route and then on the routed layout by the same sweep and by sign-off fed at each rail's worst phase.

Change
======

- ``flow/compact.mk`` sets ``PDN_M7_PITCH = 5.4``, which ``flow/pdn.tcl`` reads for the M7 straps (default 10.8 um, so release 2.2's grid is unchanged): 47 straps of each rail instead of 24, at their full height and 0.544 um wide, with the same offset.
- ``flow/compact.mk`` sets ``PLACE_DENSITY = 0.70`` (release 2.2 keeps 0.55), attempt 5 of run record 34, which gave the lowest logic power and a VSS drop of 3.30% on the old grid.

Both were built in the main build from release 3.0's database onwards (commit ``bf6edfe``, eight threads), and a copy with the grid alone at density 0.55 was taken to global route beside it.

Global route
============

.. list-table::
   :header-rows: 1

   * - Figure at global route
     - Release 3.0
     - Grid alone, density 0.55
     - Grid and density 0.70
   * - Overflowing gcell edges, each one track over
     - 5
     - 3
     - 6
   * - M7 resource left to signals
     - 550,638
     - 
     - 476,270
   * - M7 demand
     - 51,752
     - 
     - 36,836
   * - Wire length
     - 404,991 um
     - 
     - 379,828 um
   * - Worst setup at SS at 833 ps (estimate): chain port / lane accumulate
     - +28.4 / +29.6 ps
     - -8.7 / +30.7 ps
     - +13.4 / +28.8 ps
   * - Logic power at 1,200 MHz (stage estimate)
     - 33.04 mW
     - 33.58 mW
     - 32.79 mW

- The grid costs no overflow: with it alone the global route ends with 3 edges against release 3.0's 5.
  The denser band brings 6, all in the horizontal direction at x 172.1 to 173.3 um and y 3.4 to 9.1 um, the south end of the pair gap of the fourth SRAM pair, where the SRAMs' pins meet the channel's cells.
  The router cleared them with no violation, as it cleared release 3.0's.
- The chain-port estimate at global route moves with the hold buffers that the tree step puts on those inputs, by -37 to -15 ps here, and the closing stage on the routed layout read +25.1 ps on the chain budget and +35.9 ps of setup at SS at 833 ps with nothing to repair.

Routed layout
=============

The router finished with no violation and the closing stage found nothing to repair:

.. code-block:: text

   eco: before, setup 35.9 ps at SS (0 endpoints under 10 ps), hold 9.4 ps at FF (0 under 8 ps); chain budget 25.1 ps (0 under 0 ps)
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 0

.. list-table:: The routed layout against release 3.0's (sign-off runs below and run record 34)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Release 3.1
   * - Setup at SS at 833 ps, worst class
     - +37.4 ps (sample input)
     - +38.3 ps (sample input); lane accumulate +40.5, control +44.4, scan chain +47.7, chain port +130.5
   * - Hold at FF
     - +11.8 ps
     - +9.5 ps
   * - Insertion at SS / TT / FF; skew
     - 273 / 214 / 186 ps; 38 / 30 / 27 ps
     - 275 / 215 / 188 ps; 43 / 35 / 32 ps
   * - Port registers from the mean arrival
     - 9.8 ps
     - 9.2 ps
   * - Cells; cell area; SLVT
     - 46,735; 7,289.0 um2; 5.2%
     - 46,080; 7,224.5 um2; 6.9%
   * - Wire length, of it M7
     - 317,782 um; 19,064 um
     - 293,861 um; 14,883 um
   * - Logic power at 1,000 / 1,200 MHz, zero delay
     - 27.1 / 32.47 mW
     - 26.8 / 32.14 mW

The denser band shortened the wire by 7.5% and the tree, and the logic power fell by 0.33 mW, less than the 0.64 mW of run record 34's attempt 5 on the old grid; the 32.14 mW meets the 32.5 mW budget and misses the 32.0 mW planned.
Every own check passed on this layout and failed on its bad input, in a checkout of ``ba16662``: the floorplan and placed-design checks, scan shift through all 16 chains, the four-state run, the clock tree at every corner, the views and hand-off constraints, row timing of two and four derivatives (skew allowance 92.3 ps), lane groups, pin order (435 pins, the table unchanged) and the reset-state testbench.


Drop at every phase
===================

``make VARIANT=compact ir-phases`` ran on the routed layout in the main build, four runs at a time, at the 1,000 MHz grade with every phase of the sweep; the 1,200 MHz grade ran first with the sweep of ``7561332`` and was completed with the phases past the ends and their fine steps by ``ir_sweep.py --reuse`` (run record 38, Method), which took again only the runs whose inputs were unchanged.
The fine steps at 0.919 to 2.719 um and 40.519 to 42.319 um (VDD) and their VSS twins, and those of the first 1,200 MHz sweep, are in the build's tables and left out below.

.. list-table:: Release 3.1's static drop against the phase, each rail on its own (%)
   :header-rows: 1

   * - Phase (um)
     - VDD rows (um)
     - VDD, 1,000 MHz
     - VDD, 1,200 MHz
     - VSS rows (um)
     - VSS, 1,000 MHz
     - VSS, 1,200 MHz
   * - 0.000
     - 43.2, 86.4, 129.6
     - 1.06
     - 1.27
     - 21.6, 64.8, 108
     - 0.85
     - 1.01
   * - 0.009
     - 43.209, 86.409, 129.609
     - 1.06
     - 1.27
     - 
     - 
     - 
   * - 0.019
     - 43.219, 86.419
     - **2.10**
     - **2.52**
     - 
     - 
     - 
   * - 2.141
     - 45.341, 88.541
     - 1.96
     - 2.35
     - 
     - 
     - 
   * - 2.151
     - 2.151, 45.351, 88.551
     - 1.96
     - 2.34
     - 
     - 
     - 
   * - 3.600
     - 3.6, 46.8, 90
     - 1.83
     - 2.19
     - 25.2, 68.4, 111.6
     - 0.82
     - 0.98
   * - 7.200
     - 7.2, 50.4, 93.6
     - 1.62
     - 1.94
     - 28.8, 72, 115.2
     - 0.85
     - 1.02
   * - 10.800
     - 10.8, 54, 97.2
     - 1.39
     - 1.67
     - 32.4, 75.6, 118.8
     - 0.89
     - 1.06
   * - 14.400
     - 14.4, 57.6, 100.8
     - 1.18
     - 1.41
     - 36, 79.2, 122.4
     - 0.92
     - 1.10
   * - 18.000
     - 18, 61.2, 104.4
     - 1.01
     - 1.21
     - 39.6, 82.8, 126
     - 0.98
     - 1.17
   * - 21.600
     - 21.6, 64.8, 108
     - 0.86
     - 1.03
     - 43.2, 86.4, 129.6
     - 1.06
     - 1.27
   * - 21.609
     - 
     - 
     - 
     - 43.209, 86.409, 129.609
     - 1.06
     - 1.27
   * - 21.619
     - 
     - 
     - 
     - 43.219, 86.419
     - **2.09**
     - **2.51**
   * - 23.741
     - 
     - 
     - 
     - 45.341, 88.541
     - 1.94
     - 2.33
   * - 23.751
     - 
     - 
     - 
     - 2.151, 45.351, 88.551
     - 1.94
     - 2.32
   * - 25.200
     - 25.2, 68.4, 111.6
     - 0.77
     - 0.93
     - 3.6, 46.8, 90
     - 1.83
     - 2.19
   * - 28.800
     - 28.8, 72, 115.2
     - 0.83
     - 1.00
     - 7.2, 50.4, 93.6
     - 1.61
     - 1.93
   * - 32.400
     - 32.4, 75.6, 118.8
     - 0.90
     - 1.08
     - 10.8, 54, 97.2
     - 1.38
     - 1.66
   * - 36.000
     - 36, 79.2, 122.4
     - 0.93
     - 1.12
     - 14.4, 57.6, 100.8
     - 1.17
     - 1.41
   * - 39.600
     - 39.6, 82.8, 126
     - 0.99
     - 1.19
     - 18, 61.2, 104.4
     - 1.00
     - 1.20

- Each rail is still worst 0.01 um past the top end of its straps, where it has two feed rows, but the halved M7 pitch takes the drop there from 3.40% and 3.43% to 2.52% and 2.51% at 1,200 MHz, with the band denser than before.
- The worst point stays in the band over the lane array, at a tree leaf buffer at (123.4, 121.2) um; for the three-row phases it is 1.9% or less.
- The sweep's worst phases are those that sign-off was fed at below, and its figures there equal sign-off's to the last digit.

.. code-block:: text

   worst VDD: phase 0.019, 2.1023 %, rows 43.219 86.419     (1,000 MHz)
   worst VSS: phase 21.619, 2.0911 %, rows 43.219 86.419
   worst VDD: phase 0.019, 2.5199 %, rows 43.219 86.419     (1,200 MHz)
   worst VSS: phase 21.619, 2.5066 %, rows 43.219 86.419

Sign-off fed at the worst phase
===============================

Release 3.0's sweep showed the drop growing towards the phase 0.01 um past the top end of the straps, so ``scripts/ir_phase.py --in-place`` wrote that phase's points into the derivative's setup (commit ``66a5007``) before the new layout's sweep had ended, and the sweep then put each rail's worst exactly there: VDD rows at 43.219 and 86.419 um (phase 0.019 um) and VSS rows at the same heights (phase 21.619 um), each at the x of all 47 straps of its rail, 94 points each.
The first VDD points are:

.. code-block:: text

   sources.VDD = [["M7", 4.724, 43.219], ["M7", 4.724, 86.419], ["M7", 10.124, 43.219], ["M7", 10.124, 86.419],
                  ["M7", 15.524, 43.219], ["M7", 15.524, 86.419], ... ["M7", 253.124, 86.419]]

Both grades were signed off with the record renewed (``signoff run ... --record``), in a checkout of ``67bb56b`` with that commit, side by side:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1214 s
           note: static, with ideal supplies: VDD at the 94 points of power.sources; VSS at the 94 points of power.sources
   SIGNOFF PASS guahayona_ce_compact_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table:: Drop at each rail's worst phase in sign-off
   :header-rows: 1

   * - Grade
     - VDD
     - VSS
     - Worst point
   * - 1,000 MHz
     - 2.10% (14.7 mV)
     - 2.09% (14.6 mV)
     - a tree leaf buffer at (123.4, 121.2) um, in the band
   * - 1,200 MHz
     - 2.52% (17.6 mV)
     - 2.51% (17.5 mV)
     - the same

Both are within the 2.7% planned.
Two earlier attempts at these runs ended with the machine out of memory while other work ran beside them (a routing tile killed, exit -9), and were made again; the record check is not applicable in a run that renews the record.


Power under delays
==================

``make VARIANT=compact timed-power`` ran on this layout in a checkout of ``ba16662``, with release 3.0's timed harness (before run record 39's clock start), in a build holding copies of the routed layout, its gate netlist and the 1,200 MHz sign-off run's activity and parasitics.
Its first attempt read a stale gate netlist that the copied build still held from release 3.0 (2,038 cells of the delay file not found) and was stopped; the netlist was written again from the final database and the runs made again.
The timed run passed its own checks; the machine was loaded, so the walls are not the method's speed.

.. code-block:: text

   whole zero part 1: vcd activity: window 0 to 46600102500 ticks of 1 fs, 49686 nets, 770438844 value changes, wall 3813 s
   power compare: logic 32.11 mW against sign-off's 32.15 mW, -0.12%, within 1%
   whole timed part 1: vcd activity: window 0 to 46600102500 ticks of 1 fs, 49686 nets, 975447313 value changes, wall 12305 s
   timed run: PASS (typ field; 45963 cells, 473926 IOPATH, 134029 INTERCONNECT, 412858 timing checks annotated as in the file;
              ... 0 timing-check violations after the first edge, 371 against it)
   power compare: logic 35.14 mW under delays against sign-off's zero-delay 32.15 mW, +9.33% added by delays

.. list-table:: Logic power at 1,200 MHz at TT on the workload (mW)
   :header-rows: 1

   * - Figure
     - Release 3.0 (run records 37 and 40)
     - Release 3.1
   * - Sign-off, zero delay
     - 32.47
     - 32.14
   * - The method at zero delay
     - 32.44
     - 32.11
   * - The method under delays
     - 35.54
     - 35.14
   * - Judged against the goal: sign-off plus the method's difference
     - 32.47 + 3.10 = 35.57
     - 32.14 + 3.04 = 35.18
   * - Goal
     - 34.9
     - 34.9

The denser band took 0.33 mW off at zero delay, but the glitches stay at about 3.0 mW, almost all in the lane array's combinational logic (+2.67 mW) and its register data pins (+0.32 mW), so the derivative misses the goal by 0.28 mW.
Run record 40's lane rewrite, which took 1.88 mW off under delays over 3.0 to 4.0 us of the workload on this layout, is the fix that follows the cause; it needs the derivative's own synthesis and was not built here, so the miss stays listed in ``signoff/pending``.

.. image:: ../doc/floorplan_compact.png

The picture above is the file in ``doc/``, which run record 42 replaced with the layout of the rewritten lanes; this record's layout is that file as of commit ``224f4a7``.
