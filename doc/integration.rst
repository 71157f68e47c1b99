==============================
Guahayona-CE integration notes
==============================

These notes are for the chip team that places four Guahayona-CE instances in the receiver DSP.
Release 2.3 is one layout in two grades, 1,000 MHz and 1,200 MHz: release 2.2's layout, built at 1,200 MHz's 833 ps like releases 2.0 and 2.1 and with spare cells, changed by metal only (sections Release 2.2 and Release 2.3).
Release 2.4 keeps both layouts and adds delay files to their hand-off sets (section Release 2.4).
Release 3.0 is a derivative with release 2.3's function in a smaller outline, for a second receiver's row, and section Release 3.0 gives what differs for the chip.
The figures come from release 2.3's layout as run record 24 built and signed it off, and the views' and row timing's from release 2.4's release run (run record 30), unless a section says otherwise.

Placement in the row
====================

- The four instances stand in one row at the same y, unrotated, with no gap between them.
  Instance k is placed at k times the die width (282.019 um), and its ``strap_id`` is tied to k.
- The east chain pins of one instance meet the west chain pins of its east neighbor by abutment, on the same layers at the same offsets (Guahayona-CE pin order).
- The south edge takes the clock, the reset and the sample bus of each instance, and the north edge its straps and scan ports.

Chain ends
==========

.. list-table::
   :header-rows: 1

   * - Pin of the row
     - Connection
   * - ``cfg_in_*`` of instance 0
     - the DSP's configuration source; ``cfg_in_ready`` is its ready
   * - ``res_in_valid`` of instance 0
     - tied low; ``res_in_data`` may be tied to any value and ``res_in_ready`` left open
   * - ``cfg_out_*`` of instance 3
     - the configuration source's return path, or ``cfg_out_ready`` tied high so that forwarded words are dropped
   * - ``res_out_*`` of instance 3
     - the DSP's result sink

A configuration word passes each instance in 3 cycles and a result word likewise.
With ``strap_id`` numbered from 0 at the west end, the weighted round-robin gives each instance a quarter of a saturated east port.

Clock
=====

``clk`` enters on M5 at the southwest corner.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk`` in ``func``
     - Hand-off constraints
   * - 1,000 MHz
     - 1.000 ns
     - ``guahayona_ce_func.sdc``, ``guahayona_ce_shift.sdc``
   * - 1,200 MHz
     - 0.833 ns
     - ``guahayona_ce_1200_func.sdc``, ``guahayona_ce_1200_shift.sdc``

Both grades use 30 ps of setup and 10 ps of hold uncertainty, 5% derates, and 100 MHz in ``shift``.
The block's tree takes the clock to the registers with these mean arrivals, which the timing views carry as clock latency:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Insertion, latest flop or SRAM
     - Skew inside the block, SRAMs included
   * - SS
     - 228 ps
     - 261 ps
     - 39 ps
   * - TT
     - 178 ps
     - 204 ps
     - 28 ps
   * - FF
     - 152 ps
     - 179 ps
     - 27 ps

The SRAMs are clocked one buffer ahead of the registers beside them, which is most of the skew above.
The chip's tree must bring ``clk`` to abutted instances within 85.6 ps of each other, the skew that the chain paths between them tolerate at either grade (see Chain timing in the row).
The port budgets count from the mean arrival at the block's registers.

Chain timing in the row
=======================

``make row-timing`` builds rows of two and of four instances from the SS and FF timing views, drives every ``clk`` pin from one chip clock at 833 ps, and times every chain path across an abutment.
Setup is timed at SS with 30 ps of uncertainty and hold at FF with 10 ps, with the block's 5% derates on the views.
The abutment adds no wire, and the clock reaches every ``clk`` pin with the same edge unless ``ROW_SKEW`` (ps) is given.
That skew is the largest difference in arrival between two instances, either way, and it is added to both uncertainties because every path of the row runs between two instances.
The clock is propagated. With an ideal clock the open timer takes the views' latest insertion off the launch and their earliest off the capture, which is about 45 ps optimistic at SS.

Each path is split into two sides at the mean clock arrival at the registers that the port budgets count from (228.2 ps at SS, midway between the early and the late arrival of the register nearest the mean).
The launch side is the view's clock-to-output less that arrival, and the receiving side is the view's setup time plus it.
Each side must stay within 350 ps (specification, Chain timing across the abutment), and the check fails otherwise.
The table gives the worst bit of each signal, which is the same at every boundary of the row of four:

.. list-table::
   :header-rows: 1

   * - Path across the abutment
     - Launch side at SS
     - Receiving side at SS
     - Setup slack at SS, 833 ps
     - Hold slack at FF
   * - ``cfg_out_data`` to ``cfg_in_data`` (32 bits)
     - 197.3 ps
     - 306.8 ps
     - 310.2 ps
     - 86.9 ps
   * - ``cfg_out_first`` to ``cfg_in_first``
     - 190.8 ps
     - 308.1 ps
     - 304.1 ps
     - 93.2 ps
   * - ``cfg_out_valid`` to ``cfg_in_valid``
     - 182.7 ps
     - 288.6 ps
     - 331.8 ps
     - 98.9 ps
   * - ``res_out_data`` to ``res_in_data`` (64 bits)
     - 198.5 ps
     - 286.6 ps
     - 335.5 ps
     - 85.6 ps
   * - ``res_out_valid`` to ``res_in_valid``
     - 195.3 ps
     - 306.6 ps
     - 301.1 ps
     - 93.6 ps
   * - ``cfg_in_ready`` to ``cfg_out_ready`` (west)
     - 201.5 ps
     - 266.8 ps
     - 334.7 ps
     - 108.4 ps
   * - ``res_in_ready`` to ``res_out_ready`` (west)
     - 199.5 ps
     - 281.2 ps
     - 322.3 ps
     - 102.5 ps

With no skew, each of the three boundaries has 301.1 ps of setup slack at SS at 833 ps (on ``res_out_valid`` to ``res_in_valid``), 468.1 ps at 1,000 ps, and 85.6 ps of hold slack at FF (on ``res_out_data``).
Skew between two neighbors takes from both one for one, so the row tolerates 85.6 ps at either grade, set by hold at FF.
Every side is within 309 ps, because the chain stages stand at the edges beside their pins and the flow repairs the chain ports against our 350 ps share at 833 ps.

Reset and straps
================

- ``rst_n`` is synchronous and active low, and must stay low for at least 16 cycles of ``clk``.
  It is registered twice at the pin, so it may come from a reset controller with the 500 ps input budget.
- Each instance may be reset alone. Words held in its chains are lost, and the configuration packets that they belonged to are dropped and counted by the instances that consume them.
- ``strap_id`` may change only while ``rst_n`` is low. The constraints bound it by a 1 ns maximum delay and do not check its hold.

Power
=====

- The supply pins are the M7 straps, VDD and VSS alternating at a 10.8 um pitch (VDD at x = 4.724 + 10.8k um, VSS at x = 4.052 + 10.8k um).
- M8 and M9 carry no shape of the block. The chip's M8 straps must cross the M7 straps and connect to them with vias.
- The block's static drop assumes M8 straps at a 43.2 um pitch that feed each rail at 78 points. The chip's own drop above M7 comes on top of it, and the block's share of the drop budget is 3%.

.. list-table::
   :header-rows: 1

   * - Grade
     - Power, sustained workload at TT
     - SRAMs in it (estimate)
     - SRAM figure for the drop
     - Static drop, VDD / VSS
   * - 1,000 MHz
     - 69.6 mW (69.7 mW in release 2.1)
     - 43.2 mW
     - 1.5 mW each
     - 1.35% / 1.25%
   * - 1,200 MHz
     - 83.3 mW (83.4 mW in release 2.1)
     - 51.6 mW
     - 1.8 mW each
     - 1.62% / 1.50%

Leakage is 1.3 mW at TT in both grades, nearly all of it in the SRAMs; the rest scales with the clock.
The drop is highest at two leaf buffers of the clock tree, so it follows the tree's leaves more than the total power.

Without the SRAM macros, the block draws 31.7 mW at 1,200 MHz and 26.4 mW at 1,000 MHz (31.8 and 26.5 mW in release 2.1), 0.1 mW of it in the spare cells.
``make power-breakdown`` gives these by group and by unit, from the workload's activity and the typical parasitics of each grade's sign-off run:

.. list-table:: Logic power by group at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1,000 MHz
     - 1,200 MHz
   * - Clock tree buffers
     - 2.67
     - 3.21
   * - Clock gates and gated nets
     - 2.38
     - 2.85
   * - Register clock pins
     - 7.10
     - 8.52
   * - Register data
     - 6.05
     - 7.26
   * - Combinational logic
     - 7.25
     - 8.70
   * - Repair, port and hold buffers
     - 0.92
     - 1.10
   * - Leakage
     - 0.04
     - 0.04
   * - All
     - 26.42
     - 31.68

.. list-table:: Logic power by unit at TT on the workload (mW)
   :header-rows: 1

   * - Unit
     - 1,000 MHz
     - 1,200 MHz
   * - Lane array
     - 17.45
     - 20.92
   * - Sample line
     - 4.65
     - 5.58
   * - Capture and sample input
     - 1.66
     - 1.99
   * - Chains
     - 1.27
     - 1.53
   * - Control and scaler
     - 0.71
     - 0.85
   * - Command distribution
     - 0.35
     - 0.42
   * - Tap store and drain
     - 0.25
     - 0.30
   * - Spare cells
     - 0.08
     - 0.10

Each SRAM macro is 3.36 mW of the kit's model at 1,200 MHz (2.82 mW at 1,000 MHz) plus the limits' 1.8 or 1.5 mW, whatever its access duty (capture SRAM 0 is accessed in 24.5% of the workload's cycles, the others in under 2%), so the SRAM figure is an estimate and a property of the model.

Scan
====

Each instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]`` on the north edge, with ``scan_en`` shared.
Chains 0, 3, 6, 9 and 12 hold 602 flops and the others 603, the 64 spare flops included.
Every stage inverts through SDFH's QN output, so the chains of odd length (603 flops) give out the complement of what was shifted in.
The order of the flops in each chain is written to ``scan_chains.txt`` in the build's results; after the clock tree, flops on one clock net follow each other.
Shift is timed at 100 MHz with 3 ns budgets on every port, and the shift views give chip timing these ports at each corner (section Views and constraints).
The chains of the four instances may be run in parallel or joined at the chip level.

Release 3.0
===========

Release 3.0 is a derivative of the block for a second receiver, whose row gives each instance about 15% less area.
It has release 2.3's function and registers (``ID`` revision 1 included), its ports and their behavior, modes, port budgets, clock targets and both grades, in an outline and a layout of its own (specification, Release 3.0).
Its sign-off configurations are ``guahayona_ce_compact`` (1,000 MHz) and ``guahayona_ce_compact_1200`` (1,200 MHz), and the top module is still ``guahayona_ce``.

The derivative does not abut release 2.2's or release 2.3's block.
Its west and east edges are shorter and its chain pins stand at other offsets, so a row is built of four derivatives, each unrotated, with no gap, instance k at k times 259.600 um and its ``strap_id`` tied to k.
The pin sides, layers and abutment rules are those of section Placement in the row.

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 2.2 and 2.3
     - Release 3.0
   * - Die, from (0, 0)
     - 282.019 x 143.010 um
     - 259.600 x 131.800 um
   * - Chain pins on the west and east edges, from the south edge
     - about 94.5 to 132.9 um
     - about 88.9 to 127.3 um
   * - Sample bus groups on the south edge, centre of each capture channel
     - 42.15, 91.58 and 239.85 um
     - 30.98, 80.40 and 228.67 um
   * - ``clk`` and ``rst_n``
     - west end of the south edge
     - the same, at the same x
   * - Middle of the straps and scan enable on the north edge
     - 141.02 um
     - 129.82 um
   * - M7 supply straps, VDD at x = 4.724 + 10.8k um, VSS at x = 4.052 + 10.8k um
     - k = 0 to 25
     - k = 0 to 23
   * - Chip M8 straps that the block's drop assumes, at y
     - VDD at 25.0, 68.2 and 111.4 um, VSS at 46.6, 89.8 and 133.0 um
     - VDD at 25.0, 68.2 and 111.4 um, VSS at 3.4, 46.6 and 89.8 um
   * - Supply points a rail
     - 78
     - 72
   * - Pin-order document
     - Guahayona-CE pin order
     - the derivative's own, generated from its final DEF
   * - Hand-off set
     - ``build/guahayona_ce/eco/views/`` (release 2.3) and ``build/guahayona_ce/views/`` (release 2.2)
     - ``build/guahayona_ce_compact/views/``, from ``make VARIANT=compact views gds``

The offsets above follow from the floorplan script's rules; the derivative's pin-order document, which the pin-order check holds to its LEF and final DEF, is the reference for the chip.
The chip's VSS strap at 133.0 um lies outside the derivative's die, so the block's drop assumes the one at 3.4 um instead, and the chip's M8 straps must cross the derivative's M7 straps at the points above.

The hand-off set holds the same kinds of file as release 2.3's: GDS, LEF, the Liberty views of each mode at SS, TT and FF, netlist, SPEF, the hand-off SDC of each grade, the three delay files and the pin-order table.
The clock arrivals, insertion and skew, the row's chain timing and skew allowance, the power, the static drop and the scan chain lengths of the derivative come from its own layout, and are given below and in its run records (33 and 34), not in the sections above, which hold release 2.3's.

.. list-table:: The derivative's own figures
   :header-rows: 1

   * - Figure
     - Release 3.0
   * - Mean clock arrival at the registers, SS / TT / FF
     - 241.4 / 189.6 / 162.9 ps
   * - Insertion, latest flop or SRAM, SS / TT / FF
     - 273 / 214 / 186 ps
   * - Skew inside the block, SRAMs included, SS / TT / FF
     - 38 / 30 / 27 ps
   * - Row of four at 833 ps: setup slack at SS and hold slack at FF at each boundary
     - 284.8 ps (``cfg_in_ready`` to ``cfg_out_ready``) and 93.0 ps (``res_out_data``)
   * - Skew that the row tolerates between neighbors, either grade
     - 93.0 ps
   * - Worst side of a chain path at SS, against 350 ps
     - 323.2 ps (``cfg_in_ready`` to ``cfg_out_ready``, receiving side)
   * - Power at TT on the workload, 1,000 / 1,200 MHz
     - 70.3 / 84.1 mW, of it SRAMs 43.2 / 51.6 mW (estimate)
   * - Logic power, 1,000 / 1,200 MHz
     - 27.1 / 32.5 mW
   * - Static drop, VDD / VSS, 1,000 MHz
     - 1.13% / 2.47%
   * - Static drop, VDD / VSS, 1,200 MHz
     - 1.36% / 2.96%
   * - Scan chains
     - 16, of 602 or 603 flops (9,644 in all)

The VSS drop is highest at the top of the band, 34 um above the VSS feed row at 89.8 um, while VDD has a feed row at 111.4 um in the band.
The chip's M8 straps at another phase give another figure, so a chip that places them otherwise must judge the derivative's drop again with its own feed points.

Release 3.1
===========

Release 3.1 is the derivative laid out again with margin on its supply drop and its logic power (specification, Release 3.1), released at commit ``072cd5c`` (README, Status).
Its outline, signal pins, pin-order table, modes, configurations and function are release 3.0's, so a row of four is built as in section Release 3.0.
The supply pins, the drop that the chip may assume and the netlist change: the lanes' adders are built with their operands rewritten, which gives the same function with about 5,000 fewer cells (run record 42).

- The supply pins are 47 M7 straps of each rail at a 5.4 um pitch, VDD at x = 4.724 + 5.4k um and VSS at x = 4.052 + 5.4k um (k = 0 to 46), 0.544 um wide, each from y 2.151 to 129.609 um.
- The chip's M8 straps may stand at any height, at a 43.2 um pitch with VDD and VSS alternating 21.6 um apart, and must cross the M7 straps with vias.
  Each rail is judged at its worst position, a row 0.01 um past the straps' top end, which leaves that rail only two feed rows (43.219 and 86.419 um), 94 points.
- The block's share of the drop budget is still 3%, and the chip's own drop above M7 comes on top of it.

.. list-table:: The derivative's drop at its worst phase, from its sign-off runs (run records 42 and 43)
   :header-rows: 1

   * - Grade
     - VDD
     - VSS
   * - 1,000 MHz
     - 1.91%
     - 1.92%
   * - 1,200 MHz
     - 2.29%
     - 2.30%

The derivative's other figures move with its layout (run records 42 and 43, against release 3.0's in section Release 3.0):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.1
   * - Mean clock arrival at the registers, SS / TT / FF
     - 231.7 / 181.2 / 155.1 ps
   * - Insertion, latest flop or SRAM, SS / TT / FF
     - 263 / 203 / 175 ps
   * - Skew inside the block, SRAMs included, SS / TT / FF
     - 36 / 27 / 25 ps
   * - Row of four at 833 ps: setup slack at SS and hold slack at FF at each boundary
     - 306.6 ps (``res_in_ready`` to ``res_out_ready``) and 83.9 ps (``res_out_data``)
   * - Skew that the row tolerates between neighbors, either grade
     - 83.9 ps
   * - Power at TT on the workload, 1,000 / 1,200 MHz
     - 69.1 / 82.6 mW, of it SRAMs 43.2 / 51.6 mW (estimate)
   * - Logic power, 1,000 / 1,200 MHz
     - 25.9 / 31.0 mW
   * - Scan chains
     - 16, of 602 or 603 flops (9,644 in all)

Release 2.2's layout, unchanged, reaches 2.92% on VDD and 2.87% on VSS at 1,200 MHz at its own worst phase, a row 0.01 um past the top end of its M7 straps, which leaves three feed rows (run record 38); it needs no placement rule.

Release 3.0's own sign-off fed its rails at one phase, VDD rows at 25.0, 68.2 and 111.4 um.
Over all phases its drop at 1,200 MHz exceeds 3% wherever a rail has only two feed rows and for about 0.5 um beyond, up to 3.43% (run record 38).
A chip that takes release 3.0 must therefore keep the VDD M8 straps' height, modulo 43.2 um from the derivative's origin, outside 0.01 to 3.0 um and outside 21.61 to 24.6 um; release 3.1's grid needs no such rule.

Release 2.4
===========

Release 2.4 changes no layout: its layouts are release 2.2's and release 2.3's, and it adds to each hand-off set the delay files of the routed netlist at SS, TT and FF, with which both netlists were simulated at every corner (specification, Release 2.4).

- ``guahayona_ce_SS.sdf``, ``guahayona_ce_TT.sdf`` and ``guahayona_ce_FF.sdf`` hold every cell's delays, the interconnect delay of every net (from the input ports and into the output ports too) and the Liberty's timing checks (setup, hold, recovery, removal, pulse width, the clock gates' checks), in ps, with the netlist's own cell names (LVT and SLVT).
- Every triplet field is written: minimum, maximum and, as typical, their mean. Our runs read the maximum at SS, the typical at TT and the minimum at FF.
- The files carry no derate and no clock uncertainty, so a run with them is less pessimistic than sign-off, whose slack stays the figure to hold.
- The SRAM macros are timed at their pins from the abstract's typical-only arcs at every corner, so every SRAM figure is an estimate; their internal timing is not modeled.
- 19,859 arcs from one output of a cell to another (the full adders' carry to sum) are left out, because a Verilog path cannot start at an output; the sum's own arcs from the inputs carry its delay.
- The files and the hand-off SPEF come from OpenROAD's extraction of the final layout, the extraction that sign-off makes; from release 2.4 on, the timing views, the hand-off SDC and the row timing read it too (section Views and constraints).
- A run of the block with these files should start its clock only after the inputs have settled: from time zero the block's input buffers and ``scan_en`` tree take up to 630 ps at SS, and a clock edge before that meets unsettled pins (we count such checks at the first edge and judge every later one).

Release 2.3
===========

Release 2.3 is release 2.2's routed database changed by metal and vias alone (specification, Release 2.3).
No cell was added, removed, moved or resized, and no fill changed, so the placement, the clock tree, the pins and the LEF are release 2.2's, byte for byte.

- ``STATUS`` bit 11, ``saturation_seen``, tells the host that a tap was clamped to 16 bits since the bit was last cleared, so that ``SHIFT`` is too small for the channel. It is cleared by a write of 1 to bit 11.
- The host tells release 2.3 from release 2.2 by ``ID`` bits 23:16, ``revision``: 1 in release 2.3, 0 in release 2.2 and before. Bits 15:0 read as before.
- Every other register, the ports, the cycle counts and the result words are release 2.2's.
- The change took 11 of the 896 spare cells, in three control-cluster groups: one spare flop holds ``saturation_seen``, and ten gates its next state and the two read data bits. The other 61 groups and the 63 other spare flops stay free for a later change.
- The masks of the change are M1 to M7 and the cuts V1 to V6; M8, M9, V7, V8 and V0 are release 2.2's.
- The hand-off set is rebuilt from the changed database, and its views agree with flat timing as release 2.2's do.

Release 2.2
===========

Release 2.2 keeps release 2.1's outline, pins, LEF, function and grades, and carries spare cells for late changes on metal alone.

- 64 groups of 14 LVT cells (one scan flop, two NAND2, two NOR2, two inverters, AOI22, OAI22, XOR2, XNOR2, a BUFx4, TIELO and TIEHI) stand at planned points: 32 over the lane band, 20 in the control cluster beside the register file and the scaler, and 6 on each chain-stage strip (specification, Release 2.2). None stands in an SRAM halo or a gap between SRAM pairs.
- Every gate input is tied to its group's tie cells and every output is open, so a spare gate draws only leakage. Gates and tie cells are dont_touch.
- The spare flops have D tied low and SE on ``scan_en``, are clocked from free-running leaves of the tree, and sit in the scan chains, which hold 602 or 603 flops (9,643 in all).
- The spares cost 896 cells, 104.5 um2 and 0.1 mW at 1,200 MHz.

Release 2.1
===========

Release 2.1 keeps release 2.0's outline, pins, function and grades, and lowers the power.

- The die, the pins, their edges, layers, offsets and order are unchanged, so the LEF replaces release 2.0's in the row; ``make check-pin-order`` holds the new LEF and DEF to the unchanged pin-order document.
- The ports behave as in release 2.0, and the testbench of release 1.1 passes unchanged at both periods.
- Inside, the lanes take their terms in offset binary and the sequencer and the scaler take the bias out (specification, Release 2.1), so the logic power falls by 13.5% at both grades and the cell area from 8,130.4 to 7,135.9 um2.
- The scan chains hold 598 or 599 flops (9,579 in all, 63 more than release 2.0).
- Our side of every chain path is within 321 ps at SS, and the row tolerates 89.1 ps of skew between neighbors.
- The hand-off set gains the timing views of ``shift`` mode at SS, TT and FF (section Views and constraints).

Release 2.0
===========

Release 2.0 is one layout that serves both grades, so its LEF replaces release 1.1's in the row at either frequency.

- The die, the pins, their edges, layers, offsets and order are those of release 1.1; ``make check-pin-order`` compares the new LEF and DEF with the pin-order document, which is unchanged.
- The ports keep release 1.1's behavior, ``cfg_out_first`` low while ``cfg_out_valid`` is low included, and the testbench of release 1.1 passes unchanged at both periods.
- Each grade has its own stand-alone constraints (section Clock); the Liberty, netlist, SPEF and LEF are shared.
- Our side of every chain path is within 298 ps at SS, against 350 ps, and the row tolerates 90.6 ps of skew between neighbors (84.6 ps in release 1.1).
- The lanes and the scaler changed inside (specification, Release 2.0), with 207 more flops, so the scan chains hold 594 or 595 flops instead of 581 or 582.
- Power at each frequency and the static drop are given in section Power.

Release 1.1
===========

Release 1.1 changes one flag's reset behavior and nothing else at the ports.
``cfg_out_first`` is now low in every cycle in which ``cfg_out_valid`` is low, so ``cfg_in_first`` of the east neighbor is known from the first cycle of internal reset on, and a four-state simulation of the row sees no X there.
A neighbor's parser reads the flag only with valid, so a row that mixes both releases behaves as before.

The change is one gate on the ``cfg_out_first`` port path, placed by an ECO on the routed database of release 1.0.
Pins, the LEF abstract and the hand-off constraints are unchanged, file for file, and so is the pin order.
The timing views differ only on the east configuration outputs:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``cfg_out_first`` arrival, late, at SS / FF
     - 416.0 / 247.3 ps
     - 455.4 / 270.9 ps
   * - ``cfg_out_valid`` arrival, late, at SS
     - 402.7 ps
     - 415.6 ps
   * - our side of ``cfg_out_first`` to ``cfg_in_first`` at SS
     - 167.9 ps
     - 210.8 ps
   * - setup slack across the abutment at SS, worst chain path
     - 482.5 ps (``res_out_valid``)
     - 471.4 ps (``cfg_out_first``)
   * - hold slack across the abutment at FF, skew allowance
     - 84.6 ps
     - 84.6 ps

Every side stays within its 350 ps share.
The ``cfg_out_valid`` arrival moves because the gate's second input loads the valid's net.
Release 1.1's hand-off set is built from its commit (README, Releases).

Views and constraints
=====================

``make views`` builds the hand-off views of release 2.3 into ``build/guahayona_ce/eco/views/`` from a clean checkout, after ``make signoff``, and ``make gds`` builds its GDS (``VARIANT=base`` gives release 2.2's into ``build/guahayona_ce/views/``).

.. list-table::
   :header-rows: 1

   * - File
     - Made by
     - Checked by
   * - ``results/asap7/guahayona_ce/base/6_final.gds``
     - the flow's GDS merge in KLayout, from the final DEF and the kit's cell GDS
     - sign-off's drc (87 of the die's 435 windows) and lvs (metal and vias traced to pins) checks
   * - ``guahayona_ce.lef``
     - the router's abstract writer: signal pins on M4 to M6, supply pins on M7, blockage through M7
     - ``make check-pin-order`` against the final DEF; the Makefile fails on any M8 or M9 shape
   * - ``guahayona_ce_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the router's timing model writer, func mode, one corner in a session of its own, from constraints without the driving-cell lines
     - ``make check-views``, every port's arrival, required time and clock latency against flat analysis, within 0.45 ps at every corner; ``make row-timing``
   * - ``guahayona_ce_shift_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - the same writer in shift mode (100 MHz, ``scan_en`` free), one corner in a session of its own, from the shift constraints without the driving-cell lines and the straps' bound
     - ``make check-views``, every port's arrival, required time and clock latency against flat shift-mode analysis, within 0.45 ps at every corner, the 33 scan ports included
   * - ``guahayona_ce.v``
     - the final netlist of the layout
     - sign-off's gatesim and equiv checks, ``make scan-shift`` and ``make x-reset``
   * - ``guahayona_ce_SS.spef`` and the others
     - OpenROAD's extraction of the final DEF with the platform's via resistances, the extraction that sign-off makes (release 2.4; the router's own before); the kit has one set of extraction rules, so the three files are equal
     - used by ``make check-views``, ``make check-handoff-sdc`` and the delay files
   * - ``guahayona_ce_SS.sdf``, ``_TT.sdf``, ``_FF.sdf`` (release 2.4)
     - the timer, one corner in a session of its own, from the SPEF above, without derates or uncertainty, every triplet field written
     - every timed run of ``make signoff`` reads them and fails unless the simulator applied every entry and the clock reached one register of each port group within 5 ps of the timer
   * - ``guahayona_ce_func.sdc``, ``guahayona_ce_shift.sdc`` (1,000 MHz), ``guahayona_ce_1200_func.sdc``, ``guahayona_ce_1200_shift.sdc`` (1,200 MHz)
     - ``flow/views_sdc.tcl``, from the sign-off constraints of each grade, with each port budget as a number for each corner
     - ``make check-handoff-sdc``, every port's slack and the block's worst within 1 ps of the sign-off constraints of the same grade

The shift views are new in release 2.1; the figures above come from release 2.4's views of release 2.3's layout (run record 30).
Shift is 100 MHz in both grades, so one set of shift views serves both.

The SDC files read on their own, with the netlist, the SPEF and the Liberty files of the kit and the SRAM.
The port budgets count from the mean clock arrival at the block's registers, and that arrival differs by corner.
Each budget is therefore written as three numbers against the ``clk`` port, one for each corner, with the arrival of that corner folded in.
The Tcl variable ``guahayona_ce_corner`` selects the corner and must be set to ``SS``, ``TT`` or ``FF`` before the file is read, or reading stops with an error:

.. code-block:: tcl

   set guahayona_ce_corner SS
   read_sdc guahayona_ce_func.sdc

The files set ``clk`` propagated, because the numbers hold the routed tree's arrival, so one corner is timed in each session.
Read so in the open timer, they give every port's setup and hold slack and the block's worst within 1 ps of the sign-off constraints on the same netlist and parasitics, in both modes of both grades at SS and FF, with no unmatched object and no unconstrained port or endpoint.
The straps keep their 1 ns maximum delay and their hold exception, with the reason written beside them.

Not checked, or checked only in part:

- The SRAMs are black boxes in DRC and LVS, and LVS on ASAP7 traces metal to pins without extracting devices.
- The SRAM view is typical only, so every figure through an SRAM is an estimate.
- ``scan_en`` is free in the shift views, as in sign-off's shift mode, so each of their figures is the worse of the shift cycle and the capture cycle at 100 MHz. Holding ``scan_en`` at the chip level does not take the capture arcs out of a view.
- No timing view holds the straps' 1 ns maximum delay, which only the hand-off SDC carries. The views time the straps as ordinary inputs of ``clk``.
- Row timing reads only the functional views, so the shift views have not been read above the block.
- The timed runs cover the testbench's tests at SS, TT and FF and the scan shift, capture and four-state runs at SS and FF, on both netlists; the straps' bound, the SRAMs' internal timing, derates and uncertainty are left to sign-off, and the sustained workload runs in sign-off only at SS and TT at 833 ps.
