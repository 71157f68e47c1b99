==================================================
Run 02: first placement and the lane command path
==================================================

The first pass through detailed placement (floorplan of the plan, scan flops swapped and stitched, slow corner, func constraints with 5% OCV and 30 ps setup uncertainty, ideal clocks) missed setup on one endpoint.

.. code-block:: text

   Slack (ps)  Start                      End
   -16.9       group_command[5] (group 0) lane 0 sum_q[17]
     8.9       group_command[5] (group 0) lane 0 sum_q[19]
    13.2       group_command[1] (group 0) lane 0 sum_q[16]

About 450 ps of the worst path went in the buffer tree from the group register to the twelve lanes of its group (symbol and first bits drive 40 sum bits in each lane), and the rest in the sign select, the carry-save stage and the 20-bit adder.
The plan counted the wire to the lane and the lane adder as separate cycles, but the RTL fed the group register straight into the adder.

Fix: each lane registers its own copy of the command (six flops a lane, 576 in all), and the head-sample pipeline gained one stage so that lane 0 still sees the sample with its command.
The scaler's drain strobe now follows lane 0's register.
The core smoke test and the spacing of 26,880 cycles between received channels held after the change.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells (synthesis)
     - Core (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - before
     - 47,512
     - 277.3 x 138.5
     - 54.1%
     - -16.9
     - -16.9
   * - after
     - 47,039
     - 277.8 x 138.8
     - 54.1%
     - +49.2
     - 0

Hold before the clock tree (-12 ps) is not meaningful and was not judged.
