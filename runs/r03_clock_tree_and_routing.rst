==================================
Run 03: clock tree and routing
==================================

These runs took the placed design (commit d1235be) through the clock tree, repair, global and detailed routing, fill and the GDS.
Each layout run takes about two minutes on eight cores, so each idea was judged on a full run.

Clock tree structure
====================

We first built the plan's four-level H-tree (15 leaf nets) below a placed trunk and measured it after the tree stage at SS.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew at SS (ps)
     - Note
   * - H-tree, tree builder on each leaf and gated net (``-clk_nets``)
     - 340
     - the builder does not balance the listed nets against each other
   * - H-tree, tree builder from the root below it
     - 141
     - the south 60% of the core is SRAM, so the lower leaves landed on macros with very uneven loads
   * - trunk only, tree builder below the root, ``-max_skew 30``
     - 54 (34 routed)
     - kept

The kept tree is a trunk of four SLVT ``BUFx16f`` buffers from the southwest pin, up the west margin and east to a root at the core center (201 um, 113 ps at SS against the plan's 120 ps), on a non-default rule of minimum width and double spacing.
Below the root the tree builder uses SLVT buffers only; with its default RVT buffers each level took 60 to 70 ps and the tree reached about 400 ps.
The placed H-tree of the plan is therefore not built, and the document says so.

Repair traps
============

- After global routing the flag that tells the port budgets that the tree is built was not set, so the budgets fell back to the ideal clock edge.
  Hold repair saw -191 ps on the input paths and added 5,515 buffers, and setup fell to -378 ps at SS.
  Setting the flag in every stage from the tree on cured it.
- Functional mode holds ``scan_en`` at 0, so its buffer tree and the hold paths into the scan enables were never repaired: shift mode showed 12 slew misses on that tree and two hold misses of -45.7 ps.
  ``flow/scan_repair.tcl`` now repairs under the shift constraints after the tree and after global routing.
- In the shift constraints ``strap_id`` had both a 3 ns input delay and a 1 ns bound, which no path can meet (-2,819 ps).
  The straps now take the same 0 ps delay as in func, and the bound stays.

Results
=======

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold WS (ps)
     - Overflow
     - DRC
     - Cells
   * - placement, ideal clock
     - +49.2
     - 0
     - -12.3
     - 
     - 
     - 49,463
   * - tree and repair
     - +31.6
     - 0
     - +15.0
     - 
     - 
     - 55,757
   * - global route and repair
     - +33.5
     - 0
     - met
     - 0 (3 gcell edges one track over the 25% derated capacity, with free tracks)
     - 
     - 56,569
   * - detailed route and fill
     - +34.1 (extracted)
     - 0
     - +1.3 at FF
     - 
     - 0
     - 56,569

The clock tree check gave 276 ps of insertion and 34 ps of skew at SS (SRAMs included), 23 ps at TT and 22 ps at FF, with the port registers at most 7 ps from the mean arrival.
Not run in these runs: the sign-off command, IR drop and the decks, which runs 04 and 05 cover.
