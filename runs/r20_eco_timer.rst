================================================
Run 20: the closing ECO's timer against sign-off
================================================

In release 2.1 the closing ECO stage read a worst setup slack of +2.8 ps at SS on the routed database, where sign-off read +35.2 ps on the same layout, and it resized one cell on the ``res_in_valid`` path that sign-off did not need.
We timed release 2.1's databases in the router the way the stage did and with each of its differences from sign-off switched off alone, per path class of ``scripts/path_table.py`` (checks at output ports included), in func mode at 833 ps and at 1,000 ps.
All runs used four threads in the ``wt_eco-timer`` build copy of release 2.1.

Causes
======

On ``6_final.odb``, the database that sign-off timed, at 833 ps:

- The flow's chain budget (``constraints/chain_share.sdc``, 453 ps outside delay against sign-off's 350 ps) puts the chain port class 103.0 ps lower. This is deliberate, and it explains the +2.8 ps: the worst endpoint was ``res_in_valid`` to ``u_res.u_in_stage.out_data[49]``.
- The router's own extraction gave 8% more wire capacitance than sign-off's extraction (49.0 pF against 45.1 pF over all nets) and no via resistance. It put the command distribution class 8.1 ps, lane control 8.2 ps, lane accumulate 5.8 ps, SRAM write 5.4 ps and control 3.8 ps lower at SS. At FF no class moved by more than 1.6 ps. Setting the cut resistances in the database, other coupling and context settings and the router's older extraction engines did not bring it within 5%.
- The router times the inputs of a gate that carry one signal as switching together. On sign-off's own parasitics that put the straps class 7.4 ps lower at SS and one control hold path (``u_cfg.u_reply.address[10]`` to ``u_res.center_data[42]``) 8.3 ps lower at FF, and it changed the worst path of one SRAM read endpoint (+16.8 ps on the class, the same endpoint slack).
- The reference register of the port budgets, frozen in ``5_route.sdc`` at the tree stage, moved the port classes by up to 0.5 ps.
- Clock gating checks, the SRAM's doubled derate, uncertainty and the RC corner made no difference: both read the same constraints, and ASAP7 has one set of extraction rules for every corner.

Fix
===

``flow/eco.tcl`` now writes a DEF of the database and has OpenROAD's extractor read it with the platform's via resistances (``flow/eco_parasitics.tcl``), sources the router's timer setting of ``tools/`` (inputs timed one at a time), and reads each grade's sign-off constraints again over the extracted layout.
It writes every endpoint's worst path at SS and FF for each grade, and under the flow's chain budget, beside the flow's reports, and ``make eco-timing`` sets them beside each grade's last sign-off run.

The margins of ``flow/config.mk`` now apply under sign-off's constraints.
The chain budget stays a bound: repair follows it only where our side of a chain path is over 350 ps by the block's own measure, because that measure already lies above row timing's.

Results
=======

.. list-table:: Worst slack per class at 833 ps (ps): the stage before and after the fix on ``5_route.odb``, against sign-off of release 2.1's ``6_final.odb``
   :header-rows: 1

   * - Class
     - Before, SS
     - After, SS
     - Sign-off, SS
     - Before, FF
     - After, FF
     - Sign-off, FF
   * - lane accumulate
     - +29.1
     - +35.2
     - +35.2
     - +19.7
     - +19.8
     - +19.8
   * - control
     - +41.1
     - +44.9
     - +44.9
     - +22.9
     - +24.4
     - +24.4
   * - scan chain
     - +52.1
     - +51.6
     - +51.6
     - +13.2
     - +12.8
     - +12.9
   * - sample input
     - +58.1
     - +57.4
     - +57.5
     - +15.8
     - +16.1
     - +16.3
   * - reset
     - +76.8
     - +76.3
     - +76.3
     - +22.4
     - +22.8
     - +22.9
   * - chain port
     - +2.8
     - +107.6
     - +116.5
     - +24.2
     - +24.1
     - +24.2
   * - straps
     - +167.2
     - +177.0
     - +176.9
     - 
     - 
     - 
   * - command distribution
     - +170.3
     - +178.6
     - +178.9
     - +22.9
     - +22.0
     - +22.0
   * - SRAM write
     - +205.4
     - +210.8
     - +210.9
     - +15.1
     - +14.7
     - +14.7
   * - lane control
     - +309.0
     - +317.2
     - +317.2
     - +51.0
     - +49.4
     - +49.4
   * - SRAM read
     - +490.6
     - +491.4
     - +491.4
     - +147.4
     - +147.0
     - +146.9
   * - lane to lane
     - +556.4
     - +556.5
     - +556.5
     - +17.2
     - +16.7
     - +16.7

Before the fix the stage read the chain port class under the flow's chain budget and every class with the router's parasitics; that column is what it judged.
The 8.9 ps left on the chain port class after the fix is release 2.1's resized cell, which ``5_route.odb`` does not have.
A sign-off timing run of the database that the fixed stage wrote (``signoff run signoff/guahayona_ce_1200.toml --only timing``, slack 36 of 36 passed) reads +107.7 ps there, and ``make eco-timing SIGNOFF_RUNS=build/signoff_eco`` puts every class within 0.2 ps of it at SS and FF.
On ``6_final.odb`` itself the fixed timing is also within 0.2 ps of sign-off in every class.

At 1,000 ps every setup figure moves by 167 ps on both sides except the straps, whose bound does not follow the period, and hold does not move.
``make eco-timing`` against release 2.1's runs passes for both grades; the largest difference is the chain port's 8.9 ps above.

.. code-block:: text

   eco: start, guahayona_ce at 1000 ps under sign-off's constraints, setup 177.0 ps at SS, hold 12.8 ps at FF
   eco: start, guahayona_ce_1200 at 833 ps under sign-off's constraints, setup 35.2 ps at SS, hold 12.8 ps at FF
   eco: before, setup 35.2 ps at SS (0 endpoints under 10 ps), hold 12.8 ps at FF (0 under 8 ps); chain budget 4.6 ps (0 under 0 ps)
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 0

The stage took 25 s on four cores (12 s of it the extraction), against about 7 s in release 2.1's run, and ``make eco-timing`` takes a few seconds.

Chain class and row timing
==========================

Under the flow's chain budget the stage reads +4.6 ps on ``res_in_valid``, so our side is 345.4 ps of 350 by the block's own measure (336.5 ps on release 2.1's final database).
Row timing's worst side is the receiving side of ``res_in_valid`` at 320.8 ps, 15.7 ps below the block's measure on the same layout.
This is not a fault of the stage and is not brought within 10 ps: the block's constraints count the input from the reference register's late clock arrival (245.2 ps at SS, against the mean of 225.5 ps that row timing splits at) and add the port's driver model (6.4 ps on this port), which row timing leaves to the neighbor. Together these come to 26 ps; we did not split how much of it the views' own clock arrivals give back.
``make eco-timing`` prints the comparison and does not judge it.

What was not checked
====================

- The stage was not run on a database that needs repair under the new margins. A first version that still applied the setup margin to the chain budget resized one cell, as release 2.1's stage did, and its timing after the incremental route, with a second extraction, read the same +35.2 ps under sign-off's constraints.
- Row timing was not run again on the new layout, whose chain path lacks release 2.1's resized cell.
- No full sign-off was run; only the timing groups of the 1,200 MHz grade, into a folder of their own.
