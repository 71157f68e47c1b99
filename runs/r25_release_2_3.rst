===================================
Run 25: release 2.3, plain sign-off
===================================

Commit ``6aa6502`` was cloned into a new folder, ``build/`` was pointed at an empty folder, and a plain ``make signoff`` was run on eight cores.
It built release 2.2's layout with its spare groups at 833 ps, ran every own check of the project on it and each on its bad input, and both base configurations; then it applied release 2.3's patch to a copy of the checkout, synthesized the patched RTL, found and proved the tapped nets in release 2.2's netlist, made the metal-only change on release 2.2's final database, ran every own check again on the changed database with the change's own checks, and both ECO configurations.
It ended with exit status 0 in 56 min 52 s.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   eco: spares used 11
   eco lef: equal to release 2.2's, 437 pins
   spares used: 11
   placed design check: PASS
   scan shift: PASS, 16 chains, 9643 flops, 859 shift cycles
   x-reset: PASS, 16 cycles of reset and 200 after, one word through each chain
   PASS  frozen       12 of 12 items passed, 113 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 45 s
   figures: ... synth_cells=39680 ... cell_area_um2=7187.7 wire_length_um=3.1442e+05 power_mw=69.646 period_ns=1 setup_slack_ns=0.20929 hold_slack_ns=0.011292 ...
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels
   figures: ... power_mw=83.258 period_ns=0.833 setup_slack_ns=0.048397 hold_slack_ns=0.011292 ...
   SIGNOFF PASS guahayona_ce_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels

The base configurations gave run record 23's figures, and the ECO configurations run record 24's: the same 11 spares and 29 changed nets, 31 nets routed again with no cell added, removed, moved or resized, the frozen layers unchanged, and the new paths at +99.2, +109.9 and +197.7 ps of setup at SS at 833 ps.
Each configuration passed its record, and the ECO configurations their fault ``release_2_2_status`` (the patched testbench fails on release 2.2's reads of ``STATUS`` and ``ID``).
``synth_cells`` of the ECO configurations is the patched RTL's own synthesis (39,680 cells), the reference of their equiv check; the layout keeps release 2.2's cells.
The own checks passed on both layouts and failed once on each bad input, among them ``make eco-equiv`` (equivalence: PASS) and ``make eco-equiv-fails`` (release 2.2's netlist, ``equivalence: FAIL (exit 2)``).

``make views gds`` in the same build then built release 2.3's hand-off set from the changed database in ``build/guahayona_ce/eco/`` (GDS, LEF, netlist, Liberty of func and shift mode and SPEF at SS, TT and FF, and the func and shift SDC of both grades), and ``make VARIANT=base views gds`` found release 2.2's built; the two LEF files are equal.

So ``6aa6502`` is release 2.3.

Not judged, as before: antenna (the kit has no rules), rebuilt (no committed views), levels (one level), frozen for the base configurations (no frozen start) and faults for the 1,200 MHz base grade; DRC on 87 of the die's 435 windows; the SRAMs as black boxes with typical-only timing and an estimated power.
