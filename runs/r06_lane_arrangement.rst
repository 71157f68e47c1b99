=====================================
Run 06: lane arrangement, two layouts
=====================================

No flow script placed the lanes, while the specification (Floorplan, Control and lanes) planned a loop of four arms of 24 lanes around the control cluster with the group registers at their groups' centroids.
We built both arrangements from commit b1db296, with the chain stages at the edges (run record 07), and judged them at global route and on the routed layout:

- placer: the lanes left to the global placer (``LANE_ARRANGEMENT = placer``, the default), the layout of commit b1db296, which the release rebuilds unchanged;
- arms: each lane group, with the flat cells that feed only its registers, held by an inclusive region to its half of an arm of the plan's loop, and the group registers moved to their lanes' centroids after global placement (``LANE_ARRANGEMENT = arms``, from the floorplan on in a build folder of its own).

A first arms run held only the lane registers to the regions.
Global placement then left the adders and selects behind, the wire grew from 403,208 to 1,355,196 um at global route, and routing overflowed, so the regions now take the flat cells too.

Comparison
==========

Slack is sign-off's (``signoff run --only slack,routing`` on each layout), the rest comes from the flow's logs and ``make lane-groups``.

.. list-table::
   :header-rows: 1

   * - Figure
     - placer
     - arms
   * - Global route wire length (um)
     - 419,854
     - 464,776
   * - Global route usage, gcell edges over capacity
     - 12.67%, 1
     - 14.38%, 8
   * - Routed wire length, sign-off (um)
     - 322,000
     - 365,210
   * - Setup slack at SS, worst / 10th / 100th endpoint (ps)
     - +24.5 / +44.3 / +54.5
     - +35.0 / +41.0 / +49.6
   * - Endpoints under 50 ps of setup slack
     - 50
     - 105
   * - Hold slack at FF (ps)
     - +10.2
     - +10.2
   * - Root to group, routed (um)
     - 74 to 196
     - 87 to 149
   * - Group register from its centroid (um)
     - 8 to 63
     - 18 to 43

The plan's loop takes 11% more wire and eight gcell edges over capacity against one.
It is ahead only at the single worst endpoint: the placer layout's lane 66 carries a 36 ps hold buffer at ``sum_i[19]/D`` on its accumulate path (run record 07), and from the second endpoint on the placer layout has as much slack or more.
We keep the placer's arrangement.
The group registers that the arms run moved to their centroids ended 18 to 43 um from them in the final layout, after legalization and repair, so neither run has them where the plan put them; the command paths have over 500 ps of setup slack at SS in both.

What the placer made
====================

.. image:: r06_floorplan.png
   :width: 800

The placer layout with every cell colored by its unit, written by ``make floorplan-picture``.
Lanes 0 to 95 are joined in shift-line order, framed squares mark the group registers and white squares the command root and the mid registers.

The lanes again form one closed loop of four arms of 24 around the group and mid registers, not around the control cluster:

- Lanes 0 to 35 run west from lane 0 near x 200 um along the lower half of the lane band, and lanes 36 to 47 turn north along the west edge.
- Lanes 48 to 83 run east along the top of the band.
- Lanes 84 to 95 drop into the strip between cap5 and the east edge, down to y 36 um, and come back up to lane 95 beside lane 0.

The sequencer, the register file and the command root stand between the loop and the SRAM row, and the feed, training reads, tap store and drain engine fill the SRAM channels below.
The chain stages hold their 10 um strips at the west and east edges.

.. image:: r06_arms_small.png
   :width: 800

The arms layout in the same colors: lanes 0 to 23 run east from the center in the lower half, 24 to 71 return west along the top and 72 to 95 come back east below them, as planned.

Group table, placer layout
==========================

Written by ``make lane-groups`` on the placer layout.
Routed lengths follow the routed wire of every net of the worst setup path, through the buffers, with vias counted as zero length, and direct lengths are pin-to-pin Manhattan distances.
Slack is setup at SS in func mode with the flow's final parasitics, so it reads a few ps from sign-off's.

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
     - 193.9, 107.5
     - 160.2 to 225.8, 92.6 to 122.0
     - 149.0, 99.5
     - 52.9
     - 77.9 / 78.6
     - 82.5 / 73.9
     - 0
     - +706.6
     - +625.4
     - +34.6
   * - 1
     - 12 to 23
     - 127.5, 108.6
     - 92.7 to 164.9, 95.0 to 121.0
     - 127.9, 101.2
     - 7.8
     - 74.1 / 74.8
     - 61.4 / 49.9
     - 23
     - +674.8
     - +727.2
     - +36.9
   * - 2
     - 24 to 35
     - 62.9, 98.4
     - 23.3 to 96.0, 64.0 to 116.6
     - 73.1, 99.7
     - 11.6
     - 144.3 / 143.4
     - 64.6 / 51.3
     - 35
     - +631.9
     - +727.0
     - +36.2
   * - 3
     - 36 to 47
     - 20.9, 100.3
     - 2.2 to 48.3, 55.4 to 138.0
     - 51.1, 101.1
     - 31.1
     - 171.5 / 170.6
     - 111.5 / 80.1
     - 37
     - +633.1
     - +650.7
     - +40.7
   * - 4
     - 48 to 59
     - 81.1, 128.4
     - 46.4 to 117.9, 119.1 to 139.9
     - 136.4, 120.6
     - 63.0
     - 97.3 / 97.5
     - 101.4 / 96.7
     - 48
     - +673.9
     - +625.7
     - +39.7
   * - 5
     - 60 to 71
     - 157.2, 130.6
     - 116.4 to 200.7, 122.3 to 140.7
     - 151.6, 121.6
     - 14.6
     - 108.6 / 107.8
     - 54.0 / 54.6
     - 71
     - +653.7
     - +736.1
     - +19.5
   * - 6
     - 72 to 83
     - 233.6, 124.5
     - 198.7 to 268.6, 102.3 to 140.9
     - 220.3, 116.9
     - 20.9
     - 174.0 / 168.9
     - 54.1 / 52.3
     - 83
     - +616.6
     - +735.9
     - +44.0
   * - 7
     - 84 to 95
     - 261.3, 74.6
     - 224.0 to 279.9, 35.9 to 104.8
     - 225.8, 102.3
     - 63.3
     - 195.8 / 156.1
     - 110.1 / 108.9
     - 88
     - +609.5
     - +636.9
     - +40.2

.. code-block:: text

   command root centroid 137.3, 75.6 um; control cluster centroid 146.8, 47.6 um, box 12.1 to 243.4, 2.2 to 124.2 um
   farthest lane from the command root: lane 89, 164.1 um (Manhattan, centroids)
   lengths: 1580 hops along the routed wire, 0 at pin-to-pin Manhattan distance

Not checked
===========

- Hold, the other corners and shift mode were not compared between the two layouts.
- In the pictures, combinational cells take the color most common among the cells they share nets with; 844 cells of the placer layout stayed unassigned, nearly all of them clock and scan enable buffers.
