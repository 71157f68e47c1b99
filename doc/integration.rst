==============================
Guahayona-CE integration notes
==============================

These notes are for the chip team that places four Guahayona-CE instances in the receiver DSP.
The figures come from the signed-off layout of commit 6c69861 (run record 05).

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
The block's tree takes the clock to the registers with these mean insertion delays, which the timing views carry as clock latency:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the registers
     - Skew inside the block
   * - SS
     - 230 ps
     - 31 ps
   * - TT
     - 181 ps
     - 25 ps
   * - FF
     - 155 ps
     - 24 ps

The chip's tree must bring ``clk`` to abutted instances within 91.4 ps of each other, the skew that the chain paths between them tolerate (see Chain timing in the row).
The port budgets count from the mean arrival at the block's registers.

Chain timing in the row
=======================

``make row-timing`` builds rows of two and of four instances from the SS and FF timing views, drives every ``clk`` pin from one chip clock, and times every chain path across an abutment.
Setup is timed at SS with 30 ps of uncertainty and hold at FF with 10 ps, with the block's 5% derates on the views.
The abutment adds no wire, and the clock reaches every ``clk`` pin with the same edge unless ``ROW_SKEW`` (ps) is given.
That skew is the largest difference in arrival between two instances, either way, and it is added to both uncertainties because every path of the row runs between two instances.
The clock is propagated. With an ideal clock the open timer takes the views' latest insertion off the launch and their earliest off the capture, which is 44.5 ps optimistic at SS.

Each path is split into two sides at the mean clock arrival at the registers that the port budgets count from (228.8 ps at SS, midway between the early and the late arrival of the register nearest the mean).
The launch side is the view's clock-to-output less that arrival, and the receiving side is the view's setup time plus it.
The table gives the worst bit of each signal, which is the same at every boundary of the row of four:

.. list-table::
   :header-rows: 1

   * - Path across the abutment
     - Launch side at SS
     - Receiving side at SS
     - Setup slack at SS
     - Hold slack at FF
   * - ``cfg_out_valid`` to ``cfg_in_valid``
     - 250.3 ps
     - 357.1 ps
     - 362.6 ps
     - 129.4 ps
   * - ``cfg_out_first`` to ``cfg_in_first``
     - 206.1 ps
     - 346.4 ps
     - 417.5 ps
     - 129.1 ps
   * - ``cfg_out_data`` to ``cfg_in_data`` (32 bits)
     - 253.0 ps
     - 358.2 ps
     - 405.8 ps
     - 91.4 ps
   * - ``res_out_valid`` to ``res_in_valid``
     - 283.9 ps
     - 378.9 ps
     - 307.2 ps
     - 128.9 ps
   * - ``res_out_data`` to ``res_in_data`` (64 bits)
     - 325.4 ps
     - 352.4 ps
     - 365.9 ps
     - 102.1 ps
   * - ``cfg_in_ready`` to ``cfg_out_ready`` (west)
     - 375.0 ps
     - 428.2 ps
     - 166.8 ps
     - 167.6 ps
   * - ``res_in_ready`` to ``res_out_ready`` (west)
     - 393.2 ps
     - 389.1 ps
     - 187.7 ps
     - 173.3 ps

With no skew, each of the three boundaries has 166.8 ps of setup slack at SS (on ``cfg_in_ready``) and 91.4 ps of hold slack at FF (on ``cfg_in_data``).
Skew between two neighbors takes from both one for one, so the row tolerates 91.4 ps, set by hold at FF.

The specification holds each side to 350 ps, and the views show that the block misses that share on several paths:

- the ready handshake in both directions, 375.0 and 393.2 ps on the launch side and 428.2 and 389.1 ps on the receiving side,
- the receiving side of both valids, 357.1 and 378.9 ps, and of 4 of the 96 data bits, up to 358.2 ps.

The boundaries still close, because the two sides of each path together stay within the 970 ps that the uncertainty leaves (803.2 ps at most, on the configuration ready).
``make row-timing`` therefore fails, and the miss is listed as pending for sign-off.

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
- The block's static drop, 1.43% of the supply at the workload, assumes M8 straps at a 43.2 um pitch that feed each rail at 78 points. The chip's own drop above M7 comes on top of it, and the block's share of the drop budget is 3%.
- Each SRAM is taken to draw 1.5 mW (estimate), and the block draws 73.7 mW in the sustained workload at TT.

Scan
====

Each instance has 16 scan chains from ``scan_in[i]`` to ``scan_out[i]`` on the north edge, with ``scan_en`` shared.
Chains 0, 5 and 10 hold 581 flops and the others 582.
Every stage inverts through SDFH's QN output, so chains of odd length (0, 5 and 10) give out the complement of what was shifted in.
Shift is timed at 100 MHz with 3 ns budgets on every port.
The chains of the four instances may be run in parallel or joined at the chip level.

Views and constraints
=====================

``make views`` builds the hand-off views into ``build/guahayona_ce/views/``:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``guahayona_ce.lef``
     - abstract, signal pins on M4 to M6, supply pins on M7, blockage through M7
   * - ``guahayona_ce_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing views from routed parasitics, func mode, one corner each
   * - ``guahayona_ce.v``
     - final netlist
   * - ``guahayona_ce_SS.spef`` and the others
     - parasitics; the kit has one set of extraction rules, so the three files are equal
   * - ``guahayona_ce_func.sdc``, ``guahayona_ce_shift.sdc``
     - the block's constraints by mode, one set of port budgets for each corner

Each port's arrival, required time and clock latency in the views agrees with flat analysis of the block within 0.85 ps at every corner (``make check-views``).
The views are written from constraints without the driving-cell lines, so a view's arcs hold no driver delay of their own.
The SDC files read on their own, with the netlist, the SPEF and the Liberty files of the kit and the SRAM.
The port budgets count from the mean clock arrival at the block's registers, and that arrival differs by corner.
Each budget is therefore written as three numbers against the ``clk`` port, one for each corner, with the arrival of that corner folded in.
The Tcl variable ``guahayona_ce_corner`` selects the corner and must be set to ``SS``, ``TT`` or ``FF`` before the file is read, or reading stops with an error:

.. code-block:: tcl

   set guahayona_ce_corner SS
   read_sdc guahayona_ce_func.sdc

The files set ``clk`` propagated, because the numbers hold the routed tree's arrival, so one corner is timed in each session.
Read so in the open timer, they give every port's setup and hold slack and the block's worst within 1 ps of the sign-off constraints on the same netlist and parasitics, in both modes at SS and FF, with no unmatched object and no unconstrained port or endpoint (``make check-handoff-sdc``).
Timing through the SRAMs rests on their typical-only view and is an estimate.
Shift-mode views are not written.
