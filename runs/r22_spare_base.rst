===================================================
Run 22: release 2.2's spare base, both grades
===================================================

Release 2.2 is release 2.1's RTL with 64 spare groups of 14 cells set down after the first global placement (specification, Release 2.2).
The layout was built from the floorplan on in the main build folder, and ``make signoff SIGNOFF_FLAGS=--record`` then ran every own check of the project, each also on its bad input, and both sign-off configurations with the record renewed, in 25 min 55 s on eight cores.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Spare flops on the clock tree
=============================

The first build left the spare flops on the clock net for the tree builder, as the plan has it.
The tree builder drew the free-running tree out to the 32 lane-band groups, which added 60 buffers (278 against release 2.1's 218), and ``make check-clock-tree`` failed at FF:

.. code-block:: text

   samples         5.7 ps  limit    5.0  over mean 172.2 ps against 166.5 ps before, 192 registers, 166.1 to 178.1 ps
   clock tree check FAILED at FF

The sample input registers had moved 10 ps later than in release 2.1 (162.0 ps), past the 5 ps of review P5.
The spare flops now leave the clock net before the tree is built and join the leaf net of the nearest free-running leaf buffer after it, as the SRAM clock pins do (``flow/cts.tcl``, ``flow/post_cts.tcl``).
The sample input registers then read 165.8 ps at FF, and the tree has 258 buffers.
The other 40 buffers over release 2.1 come from the new placement: the tree builder gets the same sinks as in release 2.1 but for the spare flops.

The first sign-off of the fixed layout passed every check of ``guahayona_ce`` but the record, because the worst setup slack at 1,000 MHz moved from +176.9 ps to +210.7 ps, beyond the 2% of the period that the record allows; this run renewed it.

Spares
======

.. code-block:: text

   spares used: 0
   spares: lane 32, control 20, west 6, east 6 groups, 896 cells
   chains: 602 602 602 602 602 603 603 603 603 603 603 603 603 603 603 603 flops, 64 spare flops chained
   placed design check: PASS

``make check-placed-fails`` shows the placed-design check failing on a copy with a floating spare input, a gate without dont_touch, a spare flop on a gated clock and a group moved 30 um, and ``make scan-shift`` flushed all 16 chains with the 64 spare flops (9,643 flops, 859 shift cycles).
Repair resized every spare flop from LVT to RVT (they are free), and left every dont_touch gate and tie cell as it was.

.. list-table:: Placed cells by stage, ``make path-tables``
   :header-rows: 1

   * - Kind
     - Release 2.1 (run record 18)
     - Release 2.2
   * - synthesized
     - 38,912
     - 38,808
   * - port buffers
     - 417
     - 417
   * - repair buffers
     - 1,825
     - 1,996
   * - scan enable tree
     - 547
     - 608
   * - clock tree
     - 218
     - 258
   * - hold buffers
     - 3,251
     - 2,581
   * - spare cells
     - 
     - 896 (104.5 um2)
   * - total
     - 45,170 (7,135.9 um2)
     - 45,564 (7,187.7 um2)

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run record 18)
     - Release 2.2
   * - Worst class, setup at SS at 0.833 ns
     - +35.2 ps, lane accumulate
     - +48.4 ps, lane accumulate (control +49.4, scan chain +50.0, sample input +71.0)
   * - Setup at SS at 1.000 ns
     - +176.9 ps (straps)
     - +210.7 ps (straps); registers +215.4 ps
   * - Hold at SS / TT / FF
     - +38.2 / +25.0 / +12.9 ps
     - +23.5 / +17.1 / +11.3 ps
   * - Logic power at TT, 1,200 / 1,000 MHz
     - 31.80 / 26.53 mW
     - 31.67 / 26.42 mW, spares 0.095 mW at 1,200 MHz
   * - Total power (SRAMs estimate)
     - 83.4 / 69.7 mW
     - 83.3 / 69.6 mW
   * - Insertion at SS / TT / FF
     - 253 / 198 / 171 ps
     - 261 / 204 / 179 ps
   * - Skew at SS / TT / FF
     - 36 / 30 / 29 ps
     - 39 / 28 / 27 ps
   * - Port registers from the mean arrival, worst corner
     - 8.3 ps
     - 8.8 ps
   * - Sample input registers at FF (reference 166.5 ps)
     - 162.0 ps
     - 165.8 ps
   * - SLVT share
     - 5.9%
     - 5.5%
   * - Static IR drop, 1,000 / 1,200 MHz
     - 1.38% / 1.65%
     - 1.35% / 1.62%
   * - Row timing, our side at most / boundary setup / hold
     - 320.8 / 270.7 / 89.1 ps
     - 311.0 / 293.8 / 88.7 ps
   * - Views against flat timing
     - 0.42 ps
     - 0.45 ps
   * - Cell area
     - 7,135.9 um2
     - 7,187.7 um2

The LEF abstract is byte for byte release 2.1's (``cmp`` against run record 19's build).

Closing ECO against sign-off
============================

``make eco-timing`` on this layout, 1,200 MHz grade (ps):

.. code-block:: text

   class                     ECO SS  sign-off    diff    ECO FF  sign-off    diff
   SRAM write                +158.6    +158.6    +0.1     +11.2     +11.3    -0.1
   scan chain                 +49.2     +50.0    -0.8     +11.9     +11.9    -0.0
   sample input               +70.2     +71.0    -0.7     +15.3     +16.8    -1.5
   lane to lane              +555.2    +555.1    +0.1     +17.1     +17.1    -0.0
   reset                      +85.0     +85.8    -0.8     +20.4     +21.9    -1.5
   control                    +49.4     +49.4    -0.0     +21.3     +21.3    -0.0
   command distribution      +197.8    +197.8    -0.0     +21.9     +22.0    -0.0
   lane accumulate            +48.4     +48.4    -0.0     +22.0     +22.0    -0.0
   chain port                +127.9    +128.6    -0.7     +22.0     +23.5    -1.4
   lane control              +326.0    +326.0    -0.1     +48.6     +48.6    -0.0
   SRAM read                 +500.3    +500.3    +0.0    +156.1    +156.1    +0.0
   straps                    +209.8    +210.7    -0.9         -         -
   chain port under the flow's budget: ECO +24.9 ps at SS, our side 325.1 ps of 350 (res_in_valid to u_res.u_in_stage.skid_data[27]$_DFFE_PP_/D)
   row timing's worst side: 311.0 ps, the receive side of cfg_out_first to cfg_in_first; the ECO stage's our side is +14.1 ps from it
   eco timing: PASS, 12 classes within 10.0 ps of sign-off at SS and FF

The 1,000 MHz table differs only by the period.
The stage changed no cell.
The chain class under the flow's budget lies 14.1 ps from row timing's worst side, more than 10 ps, for the reason that run record 20 gives: the block's constraints count from the reference register's late clock arrival and add the port's driver model.

Not checked
===========

- As for release 2.1, DRC ran on 87 of the die's 435 windows, LVS traced metal to pins without devices, the SRAMs are black boxes, and the gate-level runs are zero-delay.
- The spare gates' own timing is not judged: their outputs are open and their inputs tied.
