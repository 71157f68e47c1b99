==============================================
Run 13: lane loop and chain ports at 833 ps
==============================================

Run 12 left two classes missing at global route, the chain ports (-147.2 ps) and the lane accumulate loop (-40.6 ps).
Each was fixed at its cause, and both fixes were judged at global route before any detailed routing.

Chain ports
===========

Repair in the flow timed the chain ports against 620 ps of outside delay, release 1.1's figure for 1,000 ps, which left our side 183 ps at 833 ps (design review G4).
``constraints/chain_share.sdc`` now derives the outside delay from the period of ``constraints/func.sdc``, 833 - 350 - 30 = 453 ps, so repair holds our side to 350 ps as the specification does (Chain timing across the abutment).
The class went from -147.2 ps (400 endpoints) to +30.4 ps at global route, and row timing of the routed block (run 14) reads our side at 297.6 ps at most.

Lane loop
=========

The loop's 809 ps went mostly into the 20-bit carry chain (run 12).
We split the carry-propagate add at bit 10 and hold the lower half's carry in a pending-carry register that enters the upper half one cycle later (specification, Release 2.0, Lane loop).
The carry drains with its sum and the scaler's capture stage resolves it, so the loop still closes on itself in one cycle and a pass stays 1,120 cycles.
The rounding constant is registered at the same time (design review G3), and the constant register holds 15 bits (G6).

.. list-table:: Worst endpoint of each class at global route, setup at SS (ps)
   :header-rows: 1

   * - Class
     - Run 12
     - Split add, 20-bit constant, 453 ps repair
     - Commit ``5a4b72c``
   * - lane accumulate
     - -40.6
     - +29.3
     - +28.3
   * - chain port
     - -147.2
     - +21.0
     - +30.4
   * - sample input
     - +61.5
     - +69.9
     - +36.2
   * - control
     - +39.1
     - +29.6
     - +49.1
   * - scan chain (func)
     - +49.0
     - +52.8
     - +53.7
   * - command distribution
     - +40.7
     - +92.7
     - +77.0
   * - reset
     - +84.5
     - +62.4
     - +102.4
   * - SRAM write
     - +127.7
     - +176.2
     - +129.0
   * - endpoints under 0 ps
     - 673
     - 0
     - 0

The middle column is the split add with the first, 20-bit constant register, in a build folder of its own; its ``lane control`` line at ``carry_i`` (+42.7 ps) belongs to the loop, which the path tables now count as lane accumulate (G7).

The loop gained about 70 ps, not the 200 ps that half the carry chain would give.
Synthesis sizes every path to the clock it is given and reported the loop again as the latest path, met with 0 ps to spare by its estimate (``lane_command[4]`` to ``sum_q[19]`` of a lane in group 2), so it spent the rest of the gain on smaller cells: 45,153 cells and 20,536 um2 against run 12's 45,341 and 20,751 um2, with 207 more flops.
The control class moved to the new constant register (``u_scaler.half[0]`` to ``rounded_q[19]``, +49.1 ps).

Overflow at global route was 4 edges, and detailed routing then ended with 0 violations.
SLVT is not used on the loop by rule (G1), and no cell of the loop needed it.

Not done: duplicated symbol registers for the negation fanout (30 ps), and a drain path that avoids the sum register's D pin.
Neither was needed once the loop met, and no hold buffer came back on the loop.
