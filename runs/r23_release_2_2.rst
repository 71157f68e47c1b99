===================================
Run 23: release 2.2, plain sign-off
===================================

Commit ``eb06538`` was cloned into a new folder, ``build/`` was pointed at an empty folder, and a plain ``make signoff`` was run on eight cores, beside another sign-off run.
It built the layout with the spare groups at 833 ps, ran the closing ECO, every own check of the project on the layout and each of them on its bad input, both sign-off configurations and the power breakdown of each grade.
It ended with exit status 0 in 30 min 9 s.

.. code-block:: text

   eco: before, setup 48.4 ps at SS (0 endpoints under 10 ps), hold 11.2 ps at FF (0 under 8 ps); chain budget 24.9 ps (0 under 0 ps)
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 0
   PASS  faults       1 of 1 items passed, 44 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7187.7 wire_length_um=3.1393e+05 power_mw=69.646 period_ns=1 setup_slack_ns=0.2107 hold_slack_ns=0.011292 ...
   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=83.258 period_ns=0.833 setup_slack_ns=0.048438 hold_slack_ns=0.011292 ... logic_power_mw=31.672
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power breakdown: logic 31.68 mW, SRAM macros 33.62 mW with 18.00 mW added, total 83.30 mW

Every figure equals run record 22's, which renewed the record on the same layout.
The own checks gave run record 22's figures as well: insertion 260.6 / 203.8 / 178.5 ps and skew 38.5 / 27.8 / 27.1 ps at SS / TT / FF with the spare flops counted, the sample input registers 0.7 ps from release 2.0's arrival at FF, all 258 tree buffers SLVT, the placed-design check on the final layout with every spare group in its region and 16 chains of 602 or 603 flops, 16 chains of 9,643 flops shifted, the four-state run, row timing of two and four instances at 833 ps with 293.8 ps of setup and 88.7 ps of hold slack at each boundary, func and shift views within 0.44 ps of flat timing, the hand-off constraints of both grades within 1 ps, the reset-state testbench at both periods, and the pin order against the unchanged document.
The logic power goal of ``guahayona_ce_1200`` (at most 34.9 mW) passed with 31.67 mW.

``make views gds`` in the same build then found the hand-off set built, and its LEF equals release 2.1's (run record 19) byte for byte.

So ``eb06538`` is release 2.2.

Not judged, as in run record 22: frozen (no frozen start), antenna (the kit has no rules), rebuilt (no committed views), levels (one level), and faults for the 1,200 MHz grade (its configuration lists none); DRC on 87 of the die's 435 windows; the SRAMs as black boxes with typical-only timing and an estimated power.
