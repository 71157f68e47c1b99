==================================
Run 09: release 1.0, a plain run
==================================

Run 08 signed off commit 24a33f8 with ``make signoff SIGNOFF_FLAGS=--record``, and the renewed ``runs/signoff.csv`` was committed after it, in d7bba6c.
A plain ``make signoff`` on 24a33f8 therefore ends in SIGNOFF FAIL on the record check alone, because that commit still carries the record of f28f0b6 (cell area 8,155.7 against 8,445.8 um2, wire 322,002 against 305,910 um).
A release commit must pass ``make signoff`` as it stands, so release 1.0 is d7bba6c, whose record matches the layout, and 24a33f8 is not a release.

We cloned d7bba6c into a new folder with an empty build folder and an empty home folder, and ran a plain ``make signoff`` on eight cores.
It rebuilt the same layout, ran every own check, each of which also failed on its bad input, and ended in SIGNOFF PASS with the record check passing, in 22 min 20 s.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 175 s
   PASS  gatesim      24 of 24 items passed, 644 s
   PASS  drc          3 of 3 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 766 s
   PASS  ir           2 of 2 items passed, 796 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=8155.7 wire_length_um=3.22e+05 power_mw=73.477 period_ns=1 setup_slack_ns=0.024478 hold_slack_ns=0.010195 ...
   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals run 08's, and so do the own checks' results (insertion 264.6 ps, skew 42.2 ps and port registers within 6.0 ps at SS, views within 0.42 ps, hand-off constraints within 1 ps, 482.5 ps of setup and 84.6 ps of hold slack across the abutment).

The release procedure is now written in the README: the record is renewed and committed first, and the release run is a plain ``make signoff`` from a clean checkout of the commit that the README then names.

Not checked
===========

- As in run 08, DRC ran on 87 of the die's 435 windows, LVS traced metal to pins without devices, and the SRAMs are black boxes in both; every figure through an SRAM is an estimate.
- The run was on d7bba6c, whose Makefile predates the ECO, so it judged the base layout only.
