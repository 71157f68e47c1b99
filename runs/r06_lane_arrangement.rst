============================================
Run 06: lane arrangement in the final layout
============================================

No flow script places the lanes, so the arrangement of the 96 lanes is the global placer's.
We measured it on the main build's final layout of commit d371142, taken as a snapshot, with ``make lane-groups`` and ``make floorplan-picture`` and ``RESULTS`` pointed at the snapshot.
Every figure in this record comes from that snapshot, and no stage of the flow was run again.

.. image:: r06_floorplan_small.png
   :width: 800

The final layout with every cell colored by its unit (``r06_floorplan.png`` is the same picture at 2800 px).
Lanes 0 to 95 are joined in shift-line order, framed squares mark the group command registers in their group's color, and white squares mark the six command root bits and the twelve mid register bits.
Both pictures and their legend are written by ``make floorplan-picture``.

What the placer made
====================

The lanes form one closed loop of four arms of 24, as the specification (section Floorplan, Control and lanes) asks, but mirrored east to west:

- Lanes 0 to 23 run west from lane 0 (118.5, 101.1 um) in the lower half of the lane band and turn north along the west edge.
- Lanes 24 to 47 run east along the top of the band, from x 25 to 150 um, and lanes 48 to 71 continue east to the east edge and turn south.
- Lanes 72 to 95 return west in the lower half to lane 95 (145.2, 111.5 um), 37 um from lane 0.

The direction of the loop changes neither function nor timing, since only the neighbors along the line and the two ends at the center matter.
At the east turn, lanes 73 to 76 drop into the 19 um strip between cap5 and the east edge, down to y 65 um, and come back up, so group 6 reaches 51 um, well below the top of the SRAM row at 86.2 um.

The loop does not go around the control cluster.
The sequencer, the scaler and the register file stand in the gap between lane 0 and lane 95, just above the SRAM row (y 88 to 110 um).
The feed, the training reads, the tap store and the drain engine fill the SRAM channels below, mostly train|tap0 and tap1|tap2, so the cluster as a whole has its centroid at (143.9, 48.0 um), among the SRAMs.
Inside the loop, a band about 15 um high holds the group registers, the mid registers and most chain stages.

The command root is split.
Its shift, accumulate, first and drain bits sit above the training SRAM at y 91 to 102 um, while both symbol bits sit 40 um lower in the train|tap0 channel, at (140.7, 53 um), next to the training memory's reads.
The twelve mid register bits stand in the mouth of the loop, between lane 0 and lane 95, at x 132 to 161 um.

The group registers are not at their groups' centroids.
Every one was pulled to the inner edge of the loop, toward the mid registers (y 108 to 116 um), from 8.8 um (group 0) to 51.3 um (group 1) away from its centroid.

Reach and slack
===============

The table was written by ``make lane-groups`` on the snapshot.
Routed lengths follow the routed wire of every net on the worst setup path, from the driver's pin to the load's, through the buffers, with vias counted as zero length.
Direct lengths are pin-to-pin Manhattan distances between the registers, root to mid plus mid to group in the root column.
All 1,505 net hops were measured on the routed wire.
Slack is setup at SS in func mode, with propagated clocks and the flow's final parasitics.
The in-lane column covers the paths from each lane's command register to its sums and clock gates.

.. list-table::
   :header-rows: 1

   * - Group
     - Lanes
     - Centroid (um)
     - Bounding box (um)
     - Group register (um)
     - Register from centroid (um)
     - Root to group, routed / direct (um)
     - Group to farthest lane, routed / direct (um)
     - Farthest lane
     - Slack root to group (ps)
     - Slack group to lanes (ps)
     - Slack in the lanes (ps)
   * - 0
     - 0 to 11
     - 87.1, 100.4
     - 49.4 to 124.4, 88.3 to 112.6
     - 86.0, 108.1
     - 8.8
     - 139.9 / 124.2
     - 73.6 / 56.4
     - 11
     - +674.6
     - +731.7
     - +39.8
   * - 1
     - 12 to 23
     - 20.2, 101.6
     - 2.2 to 55.5, 75.9 to 132.8
     - 65.0, 108.1
     - 51.3
     - 146.4 / 130.1
     - 100.5 / 75.3
     - 23
     - +674.6
     - +647.2
     - +44.2
   * - 2
     - 24 to 35
     - 55.3, 126.4
     - 21.4 to 90.2, 116.6 to 138.5
     - 75.2, 115.6
     - 30.7
     - 128.1 / 128.0
     - 63.0 / 52.6
     - 24
     - +674.6
     - +728.3
     - +42.7
   * - 3
     - 36 to 47
     - 120.9, 126.8
     - 89.1 to 154.7, 115.3 to 140.7
     - 97.7, 115.2
     - 34.8
     - 108.1 / 107.8
     - 65.4 / 64.6
     - 47
     - +674.6
     - +731.3
     - +38.5
   * - 4
     - 48 to 59
     - 190.0, 128.3
     - 153.9 to 226.7, 118.5 to 140.1
     - 207.7, 115.4
     - 30.6
     - 129.0 / 128.9
     - 63.3 / 56.9
     - 48
     - +601.2
     - +744.4
     - +40.6
   * - 5
     - 60 to 71
     - 254.7, 119.2
     - 223.6 to 279.9, 91.8 to 139.3
     - 226.9, 114.7
     - 32.3
     - 149.1 / 147.2
     - 76.1 / 59.2
     - 71
     - +602.4
     - +737.9
     - +39.6
   * - 6
     - 72 to 83
     - 254.1, 86.2
     - 218.2 to 279.9, 51.0 to 108.5
     - 226.9, 108.3
     - 49.3
     - 153.5 / 143.9
     - 99.7 / 93.2
     - 76
     - +602.4
     - +677.9
     - +40.7
   * - 7
     - 84 to 95
     - 181.9, 107.3
     - 138.9 to 221.0, 88.6 to 120.7
     - 203.0, 113.0
     - 26.8
     - 129.5 / 127.6
     - 78.7 / 65.3
     - 95
     - +601.8
     - +645.9
     - +40.6

.. code-block:: text

   command root centroid 134.8, 81.7 um; control cluster centroid 143.9, 48.0 um, box 38.6 to 243.1, 2.2 to 117.2 um
   farthest lane from the command root: lane 67, 171.4 um (Manhattan, centroids)
   lengths: 1505 hops along the routed wire, 0 at pin-to-pin Manhattan distance

The command distribution has more than 600 ps to spare at every stage, so the longer reach costs nothing.
The worst paths of the lane groups are inside the lanes (+38.5 ps in group 3), from the lane command register through the sign select and the adder, and they do not depend on where a lane stands in the loop.
The design's worst setup slack read +37.1 ps in this session, from the flow's parasitics, against +43.6 ps in sign-off (run record 05), which extracts its own.

Plan and layout
===============

.. list-table::
   :header-rows: 1

   * - Item
     - Specification
     - Final layout
   * - Lane loop
     - four arms of 24, lanes 0 to 23 east from the center in the lower half
     - four arms of 24, mirrored, lanes 0 to 23 west from the center in the lower half
   * - Ends of the shift line
     - next to each other at the control cluster
     - 37 um apart, with the sequencer, the scaler and the mid registers between them
   * - What the loop surrounds
     - the control cluster
     - the group and mid registers and most chain stages, while most of the control cluster lies in the SRAM channels below
   * - Farthest lane from the command root
     - about 140 um
     - 171 um (lane 67), Manhattan from the centroid of the root bits
   * - Command root to group register
     - about 140 um
     - 108 to 154 um routed
   * - Group register to the lane command registers
     - about 70 um
     - 63 to 101 um routed, the longest at the west and east turns (groups 1 and 6)
   * - Group registers
     - at their groups' centroids
     - on the inner edge of the loop, 9 to 51 um from the centroids

The specification's sentences on the loop's direction, the group registers at the centroids and the 140 um reach describe a placement that the flow does not make.
Either a placement script arranges the lanes, or the specification is brought to what the placer makes.
This record changes neither.

Not checked
===========

- Hold, other corners and shift mode were not measured on these paths.
- The chain stages are not where the specification (section Floorplan, Control and lanes) puts them.
  The configuration and result in-stages sit near the center (x 127.5 and 133.3 um) and the out-stages at x 240.8 and 195.4 um, not at the west and east edges.
  The port budgets pass in sign-off, and we left the stages as they are.
- In the picture, registers and clock gates are colored by name and combinational cells by the cells they share nets with.
  Of these, 906 cells stayed unassigned, nearly all of them buffers of the clock tree and the scan enable tree.
