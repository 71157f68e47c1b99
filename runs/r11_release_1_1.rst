=========================
Run 11: release 1.1
=========================

Release 1.1 is commit aa4bb4c.
Following the release procedure in the README, the record had been renewed and committed first: that commit adds the ECO configuration's figures to ``runs/signoff.csv`` from its ``--record`` run (run record 10), and the base figures stood from run 09.
We cloned aa4bb4c into a new folder with an empty build folder and an empty home folder, and ran a plain ``make signoff`` on eight cores, then ``make views gds`` in the same build.

The run rebuilt release 1.0's layout from the RTL (GDS at 10:31, 1 min 39 s after the start), ran every own check on it and sign-off's base configuration, then applied the patch, synthesized the patched RTL, ran the ECO (4 s from the start database to the routed one, 20 s to the GDS), ran every own check and the three ECO checks on the ECO's layout, and ran the ECO's configuration.
Both configurations ended in SIGNOFF PASS, with their record checks passing, in 42 min 56 s in all.
``make views gds`` then found the hand-off set of release 1.1 built.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 182 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       1 of 1 items passed, 62 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... synth_cells=46963 ... cell_area_um2=8155.8 wire_length_um=3.2201e+05 power_mw=73.477 period_ns=1 setup_slack_ns=0.024478 hold_slack_ns=0.010195 ...
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels

The own checks gave the same results on both layouts but for 0.02 ps in the views check at TT and the row timing, where the ECO's gate moves our side of ``cfg_out_first`` from 167.9 to 210.8 ps and the setup slack across the abutment from 482.5 to 471.4 ps (run record 10).
Each own check also failed on its bad input on both layouts, and on the ECO's side the patched four-state run failed on release 1.0's netlist and the equivalence checker failed release 1.0's netlist against the patched RTL, as they must.

Not checked
===========

- As for release 1.0, DRC ran on 87 of the die's 435 windows, LVS traced metal to pins without devices, and the SRAMs are black boxes in both; every figure through an SRAM is an estimate.
- CI (``make ci``) was run on the commit that adds this record, in a fresh clone with an empty home folder.
