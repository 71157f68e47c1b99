=========================
Run 08: release 1.0
=========================

Release 1.0 is commit 24a33f8.
We cloned it into a new folder, pointed ``build/`` at an empty folder, and ran ``make signoff SIGNOFF_FLAGS=--record`` on eight cores, then ``make views`` and ``make gds`` in the same build.
The sign-off run took 18 min 45 s from synthesis to the verdict, own checks included; ``make views`` and ``make gds`` then found every file built and up to date, since the own checks had built the views and the layout the GDS.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  grid         7 of 7 items passed, 39 s
   PASS  structure    6 of 6 items passed, 40 s
   PASS  design       14 of 14 items passed, 53 s
   PASS  macros       7 of 7 items passed, 66 s
   PASS  bench        15 of 15 items passed, 85 s
   PASS  crossings    5 of 5 items passed, 101 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  parasitics   3 of 3 items passed, 117 s
   PASS  electrical   13 of 13 items passed, 117 s
   PASS  slack        36 of 36 items passed, 121 s
   PASS  corners      11 of 11 items passed, 123 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  rtl          6 of 6 items passed, 164 s
   PASS  lvs          7 of 7 items passed, 201 s
   PASS  exceptions   3 of 3 items passed, 421 s
   PASS  constrained  19 of 19 items passed, 422 s
   PASS  clocks       10 of 10 items passed, 422 s
   PASS  sdc          22 of 22 items passed, 423 s
   PASS  routing      6 of 6 items passed, 429 s
   PASS  power        3 of 3 items passed, 528 s
   PASS  gatesim      24 of 24 items passed, 549 s
   PASS  drc          3 of 3 items passed, 621 s
   PASS  mutants      2 of 2 items passed, 670 s
   PASS  ir           2 of 2 items passed, 695 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guahayona_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed, and each of them failed as it must on its bad input:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bad input
   * - ``make check-final``
     - die 282.019 x 143.010 um, core 277.938 x 138.780 um, 16 chains of 581 or 582, SLVT 9.8%
     - outline moved by 0.54 um (in CI's ``check-floorplan-fails``)
   * - ``make check-clock-tree``
     - insertion 265 / 208 / 179 ps, skew 42 / 31 / 27 ps, port registers within 6.0 ps at SS / TT / FF
     - a 5 ps skew limit
   * - ``make scan-shift``
     - 16 chains, 9,309 flops, 838 shift cycles
     - two scan inputs of chain 5 swapped
   * - ``make x-reset``
     - no control output unknown after 16 cycles of reset
     - a one-cycle reset
   * - ``make check-views``
     - 1,732 figures a corner within 0.42 ps of flat analysis
     - one arc 8 ps slow
   * - ``make check-handoff-sdc``
     - 1,742 slacks within 1 ps of the sign-off constraints, func and shift at SS and FF
     - one corner's hold budget of the chain inputs set to 0
   * - ``make row-timing``
     - every side within 306 ps, 482.5 ps of setup and 84.6 ps of hold slack at each boundary
     - one output arc 700 ps slow
   * - ``make lane-groups``
     - eight groups measured, 1,580 hops on the routed wire
     - one group's command register renamed
   * - ``make check-pin-order``
     - 435 pins, the committed tables equal to the final DEF's and to the LEF
     - one pin row moved by 0.36 um

What differed from the previous run
===================================

The layout is identical to that of the run on commit b1db296 (run record 07), DEF for DEF, and so are the path tables, the row timing, the lane group table and the pictures.
That run had ended in SIGNOFF FAIL on the record check alone, because the figures had moved from those of commit f28f0b6.
This run renewed ``runs/signoff.csv`` with ``--record``, so the record check had nothing to compare (N/A):

.. list-table::
   :header-rows: 1

   * - Figure
     - f28f0b6
     - 24a33f8
   * - Setup slack (ns)
     - 0.043569
     - 0.024478
   * - Hold slack (ns)
     - 0.01054
     - 0.010195
   * - Cell area (um2)
     - 8,445.8
     - 8,155.7
   * - Routed wire (um)
     - 305,911
     - 322,002
   * - Power (mW)
     - 73.7334
     - 73.4765

The reasons are in run record 07.

Not checked
===========

- Sign-off's DRC ran on 87 of the die's 435 windows, and its LVS traced metal to pins without devices; the SRAMs are black boxes in both.
- Every figure through an SRAM rests on the typical-only model and is an estimate, as is the SRAM power.
- CI (``make ci``) was run on the commit that adds this record, in a fresh clone with an empty home folder.
