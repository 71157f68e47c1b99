==================================================
Run 33: the derivative's first layout and sign-off
==================================================

The derivative of release 3.0 was built for the first time with ``make VARIANT=compact layout`` at commit ``280fc8b`` on eight cores, from release 2.3's patched netlist in the outline of ``flow/compact.mk`` (specification, Release 3.0).
Each stage was judged before the next was started: the floorplan and placement with the floorplan check, the placed-design check and the north-band measurement, global route with its congestion report and the worst endpoints by class, then the routed layout with the closing ECO's figures and a first sign-off run of ``guahayona_ce_compact_1200``.
From floorplan to GDS the flow took under four minutes.

Floorplan and placement
=======================

.. code-block:: text

   [INFO FLW-0903] SRAM row from x 8.262 to 251.386 um, y 2.16 to 86.16 um
   [INFO FLW-0904] added 0 taps in short row pieces
   [INFO FLW-0967] spare points from the band 88.16 to 129.60 um and the cluster (115.3 90.2) (164.4 101.3)
   floorplan: die 259.600 x 131.800 um (34215.3 um2), core 255.528 x 127.440 um, utilization 61.02% of cells and macros
   floorplan: starting utilization 65.20% of 21232.5 um2, against 65%
   spares farthest from their points: lane 1.4 um, control 1.4 um, west 5.8 um, east 6.0 um, limit 15.0 um
   taps: 2386 row pieces, 0 without a tap

The tap step itself put an end cap, which is the tap cell, at both ends of every 4.2 um end-gap row, so the floorplan script found no row piece to tap.
The strip groups stand about 6 um from their points in both layouts (6.1 um in release 2.2), because a group's first run starts 3 um west of its point and the chain-stage regions push it east or west, so the derivative's limit was set to 8 um.

``scripts/north_band.py`` on the placed DEF (run record 32 for release 2.2):

.. list-table:: Cell area by region at placement, taps left out (um2)
   :header-rows: 1

   * - Region
     - Release 2.2
     - Release 3.0
   * - North band
     - 5,655.0
     - 5,129.2
   * - Channels
     - 1,117.0
     - 1,442.5
   * - End gaps
     - 8.1
     - 259.5
   * - Band density
     - 39.3%
     - 49.7%

The band stands at 49.7%, under the plan's 50% and well under the 70% accepted.
The placer's target density of 0.55 caps every region at 55%, so it spread 526 um2 of the band's cells into the channels and the end gaps (247 um2 of them lanes), where release 2.2 kept them in its band.

Global route and timing
=======================

Global route ended with 7 overflowing gcell edges (M4 and M6), all in the die's 2.16 um margin under the training and first tap SRAM (x 135 to 152 um, y 0 to 1.7 um), where the sample-input and wrapper nets turn along the south edge; release 2.2 ended with 3 at the same spot.
Detailed routing cleared them with no violation left.

.. list-table:: Worst setup endpoint by class at SS at 833 ps, global route (``make VARIANT=compact stage-paths STAGE=5_1_grt``)
   :header-rows: 1

   * - Class
     - Slack (ps)
   * - chain port
     - +28.4
   * - lane accumulate
     - +29.6
   * - control
     - +31.3
   * - straps
     - +46.9
   * - sample input
     - +57.6
   * - SRAM write
     - +94.8

The routed layout had no DRC violation, and the closing ECO found nothing to repair:

.. code-block:: text

   eco: before, setup 39.7 ps at SS (0 endpoints under 10 ps), hold 11.8 ps at FF (0 under 8 ps); chain budget 31.8 ps (0 under 0 ps)
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 0

First sign-off
==============

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for guahayona_ce_compact_1200: run once with --record, and commit it
   figures: ... cell_area_um2=7307.5 ... power_mw=84.233 period_ns=0.833 setup_slack_ns=0.039754 hold_slack_ns=0.011839 ... logic_power_mw=32.648
   SIGNOFF FAIL guahayona_ce_compact_1200 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every check passed but the record, which had no row for the new configuration yet.
Static IR drop read 2.91% (20.4 mV), under the 3% limit, against 1.62% in release 2.2: the same power in 85% of the area, with one VSS feed row (89.8 um) over the band.
The clock-pin slew at TT read 38 ps against 60 ps.

The logic power, 32.65 mW, misses the derivative's budget of 32.5 mW (the 34.9 mW goal passes).
``make VARIANT=compact power-breakdown`` set it beside release 2.2's 31.68 mW:

.. list-table:: Logic power at 1,200 MHz at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - Release 2.2
     - Release 3.0
   * - clock tree buffers
     - 3.20
     - 3.79
   * - clock gates
     - 2.85
     - 2.77
   * - register clock pins
     - 8.52
     - 8.53
   * - register data
     - 7.26
     - 7.35
   * - combinational logic
     - 8.70
     - 8.96
   * - hold buffers
     - 0.63
     - 0.75
   * - repair, port buffers and leakage
     - 0.51
     - 0.50
   * - logic
     - 31.68
     - 32.65

The tree builder made 317 buffers with 308 leaves where release 2.2's has 244 with 230, and its wire grew from 15,328 to 16,593 um.
The SRAM inputs took 2,197 hold buffers against 1,341.
Run record 34 gives the attempts at the miss.

Release 2.2 unchanged
=====================

Right after the derivative's first run, release 2.2 was rebuilt from the floorplan on in the main build with the derivative's changes to the shared scripts, the flow settings and the Makefile (those of commit ``280fc8b``), and compared with the release run of release 2.4 (run record 30), which was built before them:

.. code-block:: text

   1_2_yosys.v equal
   3_place.def equal
   6_final.def equal
   6_final.v equal
   scan_chains.txt equal
   guahayona_ce.lef equal
   6_final.gds: 6,573,341 records, equal but for the dates of BGNLIB and BGNSTR

Release 2.2's netlist, placement, final DEF and LEF are byte for byte those built before the derivative's changes, so release 2.3's hand-mapped change finds its spares where it left them (design review D4).
The release run of ``d1b83f3`` repeated the comparison with every later change in (run record 35).
