=====================================
Run 15: release 2.0, plain sign-off
=====================================

Commit ``23b5f5f`` was cloned into a new folder, ``build/`` was pointed at an empty folder, and a plain ``make signoff`` was run on eight cores.
It built the layout at 833 ps, ran the closing ECO, every own check of the project on the layout and each of them on its bad input, and both sign-off configurations.
It ended with exit status 0 in 31 min 14 s.

.. code-block:: text

   eco: before, setup 30.0 ps at SS (0 endpoints under 10 ps), hold 10.9 ps at FF (0 under 8 ps)
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 0
   PASS  faults       1 of 1 items passed, 46 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8130.4 wire_length_um=3.2532e+05 power_mw=73.899 period_ns=1 setup_slack_ns=0.17833 hold_slack_ns=0.010945 ...
   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=88.355 period_ns=0.833 setup_slack_ns=0.036962 hold_slack_ns=0.010945 ...
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run record 14's, which renewed the record at commit ``f5d716e``; the commits between them change documents only.
The own checks gave the figures of run record 14 as well: clock tree insertion 259.8 / 205.3 / 180.1 ps and skew 38.6 / 30.5 / 29.2 ps at SS / TT / FF, row timing of two and four instances at 833 ps with 289.2 ps of setup and 90.6 ps of hold slack at each boundary, views within 0.42 ps of flat timing, the hand-off constraints of both grades within 1 ps in all eight cases, 16 chains of 9,516 flops shifted, the four-state run, the reset-state testbench at both periods, and the pin order against the unchanged document.

``make views gds`` in the same build then found the hand-off set built: the GDS, ``guahayona_ce.lef``, ``guahayona_ce.v``, Liberty and SPEF at SS, TT and FF, and ``guahayona_ce_func.sdc``, ``guahayona_ce_shift.sdc``, ``guahayona_ce_1200_func.sdc`` and ``guahayona_ce_1200_shift.sdc``.

So ``23b5f5f`` is release 2.0.

Not judged, as in run record 14: frozen (no frozen start), antenna (the kit has no rules), rebuilt (no committed views), levels (one level), and faults for the 1,200 MHz grade (its configuration lists none); DRC on 87 of the die's 435 windows; the SRAMs as black boxes with typical-only timing.
