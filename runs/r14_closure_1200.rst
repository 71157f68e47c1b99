===========================================================
Run 14: closure at 833 ps and sign-off of both grades
===========================================================

The layout of commit ``2800e7c`` was built from an empty build folder at 833 ps, with the split lane add, the registered rounding constant and the chain-port repair at 453 ps (run 13).
Its sign-off recipe was fixed in that commit, so the two configurations were run by hand on the layout that ``make signoff`` of its parent had just built, each with ``--record``, one after the other; the layout's files are the same in both commits.
The project's own checks ran in that ``make signoff``, each also on its bad input.

Layout
======

Global route ended with 4 edges of overflow and detailed routing with 0 violations.
The closing ECO (``flow/eco.tcl``) found no endpoint under its margins and changed nothing:

.. code-block:: text

   eco: before, setup 30.0 ps at SS (0 endpoints under 10 ps), hold 10.9 ps at FF (0 under 8 ps)
   eco: cells added 0, removed 0, resized 0, moved 0; nets routed again 0
   eco: after, setup 30.0 ps at SS (0 endpoints under 0 ps), hold 10.9 ps at FF (0 under 0 ps)

The same stage with margins of 60 ps and 14 ps, in a build folder of its own, resized 8,009 cells, added 1,736 and routed 23,880 nets again in 14 s, and took setup to +38.8 ps and hold to +16.4 ps in the router's timing; that shows the stage at work, and it was not kept.

.. code-block:: text

   kind                               place                 cts                 grt               final
   synthesized            45072  7487.1 um2   44993  7606.5 um2   44993  7597.3 um2   44993  7597.3 um2
   repair buffers          1716   120.3 um2    1765   130.7 um2    1766   131.4 um2    1766   131.4 um2
   clock tree                 0     0.0 um2     260    44.1 um2     260    44.1 um2     260    44.1 um2
   hold buffers               0     0.0 um2    2737   224.2 um2    3283   277.0 um2    3283   277.0 um2
   total                  47822  7685.5 um2   50757  8083.7 um2   51311  8130.4 um2   51311  8130.4 um2

Sign-off
========

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Both runs took 21 min 50 s together on this machine.
The record check was not applicable because the runs renewed the record.

.. list-table:: Worst endpoint of each class, setup at SS (ps)
   :header-rows: 1

   * - Class
     - 1,200 MHz
     - 1,000 MHz
   * - sample input (``smp_data[58]``)
     - +37.0
     - +204.0
   * - lane accumulate (lane 68, ``lane_command[4]`` to ``sum_q[19]``)
     - +37.3
     - +204.3
   * - scan chain, func mode
     - +56.2
     - +223.2
   * - control (``u_scaler.half[0]`` to ``rounded_q[19]``)
     - +57.2
     - +224.2
   * - command distribution
     - +83.8
     - +250.8
   * - reset
     - +117.8
     - +284.8
   * - chain port
     - +141.1
     - +308.1
   * - SRAM write
     - +157.8
     - +324.8
   * - straps (1 ns bound, no period)
     - +178.3
     - +178.3

Hold is +10.9 ps at FF in both grades (a scan hop between lanes 16 and 30), +29.4 ps at SS and +20.0 ps at TT.
The lane loop met at SS with 37.3 ps at 833 ps, against -40.6 ps at the first global route (run 12).

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,000 MHz
     - 1,200 MHz
   * - power, workload at TT (SRAMs, estimate)
     - 73.9 mW (43.2 mW)
     - 88.4 mW (51.6 mW)
   * - static drop, VDD / VSS
     - 1.24% / 1.22% (SRAMs at 1.5 mW)
     - 1.49% / 1.45% (SRAMs at 1.8 mW)
   * - cells (sign-off's count), placed
     - 45,110, 51,311
     - 45,110, 51,311
   * - cell area, wire
     - 8,130.4 um2, 325,321 um
     - same layout
   * - coverage, mutants
     - 99.7% / 99.6%, 100% / 100%
     - 99.7% / 99.6%, 100% / 100%

Own checks
==========

Every own check passed on the layout and failed on its bad input:

- Clock tree: insertion 259.8 / 205.3 / 180.1 ps and skew 38.6 / 30.5 / 29.2 ps at SS / TT / FF, port registers within 9.7 ps of the mean.
- Row timing at 833 ps: our side 297.6 ps at most, boundary setup slack 289.2 ps at SS and hold 90.6 ps at FF, rows of two and four.
- Views against flat timing: 0.42 / 0.42 / 0.41 ps at SS / TT / FF.
- Hand-off constraints of both grades, func and shift at SS and FF: every port within 1 ps, 0.000 ps on the worst slacks.
- Floorplan and placed design: outline, macros, pins, layers and taps as frozen; 4,216 of 51,311 cells SLVT (8.2%).
- Scan shift through all 16 chains (594 and 595 flops), four-state run, lane groups, pin order against the unchanged pin-order document.

Not checked: DRC ran on 87 of the die's 435 windows as the command does at this size, the SRAMs are black boxes in DRC and LVS, and every figure through an SRAM rests on the typical-only abstract model.
A second draw of mutants (``--seed 2``) left two survivors in logic of release 1.0 (``ce_skid`` in the result out-stage and the sequencer's ``block`` reset), which the extra bench of run 15 answers.
