===================================
Run 19: release 2.1, plain sign-off
===================================

Commit ``7d8f51b`` was cloned into a new folder, ``build/`` was pointed at an empty folder, and a plain ``make signoff`` was run on eight cores.
It built the layout at 833 ps, ran the closing ECO, every own check of the project on the layout and each of them on its bad input, both sign-off configurations and the power breakdown of each grade.
It ended with exit status 0 in 30 min 23 s.

.. code-block:: text

   eco: before, setup 2.8 ps at SS (12 endpoints under 10 ps), hold 13.2 ps at FF (0 under 8 ps)
   eco: cells added 0, removed 0, resized 1, moved 1; nets routed again 2
   PASS  faults       1 of 1 items passed, 56 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=7135.9 wire_length_um=3.115e+05 power_mw=69.75 period_ns=1 setup_slack_ns=0.17692 hold_slack_ns=0.012858 ...
   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... power_mw=83.383 period_ns=0.833 setup_slack_ns=0.035167 hold_slack_ns=0.012858 ... logic_power_mw=31.797
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   power breakdown: logic 26.52 mW, SRAM macros 28.22 mW with 15.00 mW added, total 69.75 mW
   power breakdown: logic 31.80 mW, SRAM macros 33.62 mW with 18.00 mW added, total 83.43 mW

Every figure equals run record 18's, which renewed the record at commit ``ba77346``; the commits between them change documents and CI's package list only.
The own checks gave the figures of run record 18 as well: clock tree insertion 252.6 / 197.8 / 171.2 ps and skew 36.4 / 29.5 / 28.6 ps at SS / TT / FF, the sample input registers 4.5 ps from release 2.0's arrival at FF, all 218 tree buffers SLVT, row timing of two and four instances at 833 ps with 270.7 ps of setup and 89.1 ps of hold slack at each boundary, func and shift views within 0.42 ps of flat timing, the hand-off constraints of both grades within 1 ps in all eight cases, 16 chains of 9,579 flops shifted, the four-state run, the reset-state testbench at both periods, and the pin order against the unchanged document.
The logic power goal of ``guahayona_ce_1200`` (at most 34.9 mW) passed with 31.80 mW.

``make views gds`` in the same build then found the hand-off set built: the GDS, ``guahayona_ce.lef``, ``guahayona_ce.v``, Liberty of func and shift mode and SPEF at SS, TT and FF, and ``guahayona_ce_func.sdc``, ``guahayona_ce_shift.sdc``, ``guahayona_ce_1200_func.sdc`` and ``guahayona_ce_1200_shift.sdc``.

So ``7d8f51b`` is release 2.1.

After the release a second draw of sign-off's mutants (``--only mutants --seed 2``, an output folder of its own) on the same layout passed with the two survivors that release 2.0's second draw left in release 1.0 logic (the result out-stage's ready in its reset branch and the sequencer's ``block`` reset, both listed in the README); none of its mutants of the negation counters, the lanes or the scaler survived.

Not judged, as in run record 18: frozen (no frozen start), antenna (the kit has no rules), rebuilt (no committed views), levels (one level), and faults for the 1,200 MHz grade (its configuration lists none); DRC on 87 of the die's 435 windows; the SRAMs as black boxes with typical-only timing and an estimated power.
