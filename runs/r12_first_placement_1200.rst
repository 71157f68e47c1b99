==================================================
Run 12: first placement and global route at 833 ps
==================================================

Release 1.1's RTL, with its flag change taken into ``rtl/``, was taken through synthesis, placement, the clock tree and global route at 833 ps with the flow as it stood.
The only change to the flow was the period in the functional constraints; the chain-port repair still used release 1.1's 620 ps of outside delay.
The files were those of commit ``825b2ba`` except ``constraints/chain_share.sdc``, which was its parent's.
The tables come from ``make stage-paths`` (the open timer in the router, wires estimated from placement or from global route, setup at SS with the flow's constraints).

Synthesis at 833 ps gave 45,341 cells, 9,309 of them registers, and 20,751 um2; it reported the clock met with 0 ps to spare by its own estimate.
Detailed placement held 48,015 cells at 54.5% of the core (floorplan check), 6,918 of them SLVT (14.4%), in 16 chains of 581 and 582 flops.

Worst endpoint of each class, setup at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - Placement (ps)
     - Global route (ps)
     - Plan's scaling (ps)
   * - chain port
     - +141.5
     - -147.2 (400 endpoints, TNS -33,948)
     - +83 to +128
   * - lane accumulate
     - +40.6
     - -40.6 (273 endpoints, TNS -3,595)
     - about -145
   * - control
     - +41.1
     - +39.1 (``u_sequencer.shift[0]`` to ``u_scaler.rounded_i[19]``)
     - about -40
   * - command distribution
     - +104.0
     - +40.7
     - about +13
   * - scan chain (func)
     - +102.1
     - +49.0
     - about +40
   * - sample input
     - +140.0
     - +61.5
     - about +60
   * - reset
     - +81.7
     - +84.5
     - +83 to +128
   * - SRAM write
     - +168.3
     - +127.7
     - +83 to +128

Hold after the tree was +14.8 ps at FF at global route, all of it on scan hops.
Global route ended with 1 edge of overflow.

Two classes missed at global route:

- The chain ports missed because repair held our side to 833 - 620 = 183 ps (design review G4).
  Sign-off reads the neighbor's 350 ps, so these are misses of the flow's own margin, and the port paths of release 1.1 take 272 to 306 ps.
- The lane loop missed by 40.6 ps at lane 73, from ``lane_command[4]`` to ``sum_i[19]``.
  Read cell by cell, the loop's 809 ps of data path is 91 ps of clock to output, 30 ps of the negation inverter with 18 loads, 664 ps of sign select, carry-save stage and 20-bit carry-propagate add in 17 cells, of which the carry chain from bit 0 to bit 19 is about 450 ps, and 24 ps of the drain select.
  The capture clock through the lane's sum clock gate reached the register about 11 ps before the launch clock after pessimism removal.
  No hold buffer sat on the path; lane 66's hold buffer of release 1.1 did not come back.

The lane loop was less than the plan's scaling from release 1.1 (about -145 ps), because synthesis sized the loop for 833 ps instead of 1,000 ps, and the control class met (+39.1 ps against about -40 ps).
The chain-port class was worse than scaled, because the scaling assumed repair against the period, which the flow did not do.
