=============================================================
Run 17: power attempts at 1,200 MHz, judged on routed layouts
=============================================================

Each attempt was built from synthesis to a routed, filled layout at 833 ps in a build folder of its own, and judged by sign-off's own power check (``signoff run signoff/guahayona_ce_1200.toml --only power``, with an output folder of its own), whose activity comes from its gate-level run of the workload on that layout's netlist.
Groups come from ``scripts/power_analysis.tcl`` and ``scripts/power_breakdown.py`` on the same activity and parasitics.
The router's flow takes about a minute and a half from synthesis to the final database here, so routed layouts were cheaper than a placement estimate with activity carried over from another netlist: a first estimate of attempt A at global route, with the activity of release 2.0's netlist, matched cell names that synthesis had given to other logic and read 17.6 mW of combinational logic, where the activity of A's own netlist later gave 14.4 mW.

Attempts
========

- A: the lane sample and sum clock gates move to the lane groups, 16 gates in place of 192, with the enables registered in each group and the lane command copy cut to the four bits the lane reads.
  The 192 gates are open 96% of the time, and each adds a large gate's clock-pin energy (run 16).
- A with power priced in synthesis: synthesis reads a dump of the ports over the workload and prices 1% of power at 1% (weight 1) or 4% (weight 4) of area, with no clock gates of its own.
- B: offset-binary lane terms, with the common bias counted in the sequencer and taken out in the scaler (specification, Release 2.1).
  The addends' upper 12 bits follow every sample's sign and the symbol, so the upper half of every lane's adder switches every cycle for a sum that moves its upper bits 0.13 times a cycle (run 16).
- C: B and A together.

.. list-table:: Logic power at TT on the workload at 1,200 MHz (mW) and the layout
   :header-rows: 1

   * - 
     - Release 2.0
     - A
     - A, weight 1
     - A, weight 4
     - B
     - C
   * - Clock tree buffers
     - 3.26
     - 5.06
     - 5.12
     - 4.95
     - 3.25
     - 5.14
   * - Clock gates
     - 2.96
     - 0.25
     - 0.30
     - 0.27
     - 2.83
     - 0.25
   * - Register clock pins
     - 8.44
     - 8.26
     - 8.17
     - 8.22
     - 8.43
     - 8.24
   * - Register data
     - 7.50
     - 7.51
     - 7.19
     - 7.23
     - 7.23
     - 7.23
   * - Combinational logic
     - 13.55
     - 14.43
     - 13.87
     - 13.82
     - 8.70
     - 8.47
   * - Repair, port and hold buffers
     - 1.35
     - 1.31
     - 1.46
     - 1.66
     - 1.07
     - 1.19
   * - Leakage
     - 0.05
     - 0.06
     - 0.05
     - 0.06
     - 0.04
     - 0.04
   * - Logic (sign-off)
     - 36.77
     - 36.88
     - 36.15
     - 36.19
     - 31.55
     - 30.56
   * - Placed cells
     - 51,311
     - 52,107
     - 54,549
     - 57,320
     - 44,496
     - 43,915
   * - Cell area (um2)
     - 8,130.4
     - 8,103.9
     - 8,250.5
     - 8,365.1
     - 7,054.0
     - 6,851.0
   * - Setup at SS, router's timer on the routed layout (ps)
     - +30.0
     - +25.6
     - +11.5
     - +20.1
     - +30.9
     - +35.4
   * - Sample input registers, mean late arrival at FF (ps)
     - 166.5
     - 168.3
     - 173.1
     - 
     - 165.8
     - 172.1

What each showed
================

A saved 0.9 mW of clock power (the gates' 2.96 mW became 0.25 mW and the tree grew by 1.8 mW, since each group gate now drives a tree of its own), and 0.2 mW of clock pins with the 192 command-copy flops it dropped.
The logic power still rose by 0.1 mW, because synthesis mapped the lanes' carry-save stages anew: 4,907 full adders against 6,374, and about 2,700 more XOR, XNOR and majority cells, for the same estimate of the loop's timing, and that cost 0.9 mW of combinational power.
With power priced in, synthesis won back 0.7 mW, but it added 2,400 to 5,200 cells and 150 to 260 um2, over the area of release 2.0, and at weight 1 the routed setup fell to +11.5 ps.

B took the lane logic from 13.55 to 8.70 mW and the whole logic to 31.55 mW, 14.2% under release 2.0, with 6,800 fewer cells and 1,076 um2 less area.
Its clock tree is release 2.0's in all but detail, and the sample input registers stay within 0.7 ps of their arrival at FF.

C gave the lowest figure, 30.56 mW, and sign-off of ``guahayona_ce_1200`` on it passed every check but the record, with +48.0 ps at SS on the lane loop and +11.8 ps of hold at FF.
But the group gates put the lane branches a level deeper, and the tree builder balanced every register to them: the sample input registers came 5.6 ps later at FF, and 6.9 ps later in a second build of the same design, over the 5 ps that review P5 allows.
Sizing up their leaf buffers after the tree, in that second build, did not bring them back.

We keep B.
The group gates stay out with their measured saving (specification, Release 2.1, Not built).
Their RTL change is kept as ``r17_group_gates.patch`` beside this record (``patch -p1`` on release 2.0's RTL, or on release 2.1's for C), so that A and C can be built again.
The synthesis with power priced in read a port dump of ``+test=workload`` from the simulator and was not kept, so its script change is not in the project.

Tried in the router and not kept
================================

- ``repair_timing -recover_power 100`` after global routing, with a setup margin of 20, 30 or 45 ps: the repairer ran its setup table and resized no cell.
- The router's setting that gives setup slack beyond the margin to area and power (named in the tools notes), with a setup repair at a 40 ps margin on the global routes: it sized 7,936 cells, took the worst slack from +28.3 to +37.4 ps, and raised the estimate of the logic power by 0.6 mW, because the repairer prices power at the default activity, not at the workload's.

Not checked
===========

The attempts were judged at 1,200 MHz only, by sign-off's power check, the router's timing and the clock tree check at FF; only C also ran the whole sign-off of ``guahayona_ce_1200``.
