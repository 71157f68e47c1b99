======================================================
Run 18: release 2.1's layout and sign-off, both grades
======================================================

The RTL of commit ``7520f43`` (offset-binary lane terms) was built from synthesis to GDS at 833 ps in the main build folder by ``make signoff SIGNOFF_FLAGS=--record`` on commit ``ba77346``, which ran every own check of the project, each also on its bad input, and both sign-off configurations with the record renewed, in 33 min 22 s on eight cores.
The layout is the one that run record 17 built as attempt B after the scaler's constant registers were renamed; its figures differ from that attempt's by synthesis alone.

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record was not applicable because the runs renewed it, and ``runs/signoff.csv`` is committed with this record.

Power
=====

.. list-table:: Logic power at TT on the workload (sign-off's ``power_mw`` less ``macro_power_mw``)
   :header-rows: 1

   * - Grade
     - Release 2.0
     - Release 2.1
     - Change
   * - 1,200 MHz (goal 34.9 mW, plan 33.1 mW)
     - 36.77 mW
     - 31.80 mW
     - -13.5%
   * - 1,000 MHz
     - 30.67 mW
     - 26.53 mW
     - -13.5%

The totals are 83.38 mW and 69.75 mW (88.35 and 73.90 mW in release 2.0), with the SRAM macros unchanged at 51.59 and 43.22 mW (estimate).

.. list-table:: Logic power by group at 1,200 MHz (mW), ``make power-breakdown``
   :header-rows: 1

   * - Group
     - Release 2.0
     - Release 2.1
   * - Clock tree buffers
     - 3.26
     - 3.29
   * - Clock gates
     - 2.96
     - 2.88
   * - Register clock pins
     - 8.44
     - 8.45
   * - Register data
     - 7.50
     - 7.25
   * - Combinational logic
     - 13.55
     - 8.71
   * - Repair, port and hold buffers
     - 1.35
     - 1.20
   * - Leakage
     - 0.05
     - 0.04

By unit the lane array fell from 26.49 to 21.25 mW and every other unit stayed within 0.3 mW of its release 2.0 figure (control and scaler rose from 0.55 to 0.82 mW with the negation counters and the second constant register).
The clock gates' enable duties and the SRAMs' access duties are those of release 2.0, since the workload and the schedule are unchanged.

Slack
=====

.. list-table:: Worst endpoint of each class, setup at SS at 833 ps (ps)
   :header-rows: 1

   * - Class
     - Release 2.0
     - Release 2.1
   * - lane accumulate
     - +37.3
     - +35.2 (lane 86, ``lane_command[5]`` to ``sum_q[9]``)
   * - control
     - +57.2
     - +44.9 (``u_scaler.rounding_q[0]`` to ``rounded_q[19]``)
   * - scan chain, func mode
     - +56.2
     - +51.6
   * - sample input
     - +37.0
     - +57.5 (``smp_data[74]``)
   * - reset
     - +117.8
     - +76.3
   * - chain port
     - +141.1
     - +116.5
   * - command distribution
     - +83.8
     - +178.9
   * - SRAM write
     - +157.8
     - +210.9

Every class keeps at least +25 ps.
Synthesis sized the shorter lane loop to the clock again (run record 14 saw the same), so the loop's slack stays near +35 ps and the saving went into smaller cells.
The control path's constant is now 2^(s-1) plus the negations, a full 15-bit operand, where release 2.0's upper bits were often zero; it lost 12 ps and keeps +44.9 ps.
Hold is +12.9 ps at FF (a scan hop into lane 33), +25.0 ps at TT and +38.2 ps at SS, against +10.9 ps at FF in release 2.0.
At 1,000 MHz the worst setup endpoint is still the straps' 1 ns bound (+176.9 ps), and the worst register path has +202.2 ps.

The closing ECO found 12 endpoints under its 10 ps margin in the router's timing (+2.8 ps at worst), resized one cell and routed two nets again (+11.8 ps after); sign-off reads +35.2 ps on the same layout.

Clock tree and hold
===================

.. code-block:: text

   insertion     252.6 / 197.8 / 171.2 ps at SS / TT / FF   (release 2.0: 260 / 205 / 180)
   skew           36.4 /  29.5 /  28.6 ps                    (39 / 31 / 29)
   port            8.3 /   7.1 /   7.2 ps, 625 port registers
   samples       4.5 ps  limit 5.0  ok  mean 162.0 ps against 166.5 ps before, 192 registers, 155.9 to 170.0 ps
   tree vt       0 of 218 tree buffers are not SLVT

.. code-block:: text

   hold buffers by the pin they delay    release 2.0    release 2.1
   SRAM input                                   1767           1993
   sample input register                         638            580
   other register or gate                        404            449
   scan input of a flop                          386            222
   chain port register                            95             20
   all                                          3283           3251

The SRAM hold buffers rose by 226 without any change of the SRAM clock: the early SRAM tap is built as before, and the tree builder gave the new layout's leaves other arrivals.
They draw 0.21 mW.

Cells
=====

.. code-block:: text

   kind                               place                 cts                 grt               final
   synthesized            39060  6485.7 um2   38912  6590.2 um2   38912  6589.7 um2   38912  6589.7 um2
   port buffers             417    30.9 um2     417    31.7 um2     417    32.8 um2     417    32.8 um2
   repair buffers          1642   112.1 um2    1773   134.4 um2    1825   135.8 um2    1825   135.8 um2
   scan enable tree         588    46.4 um2     540    45.5 um2     547    46.1 um2     547    46.1 um2
   clock tree                 0     0.0 um2     218    42.6 um2     218    42.6 um2     218    42.6 um2
   hold buffers               0     0.0 um2    2765   229.2 um2    3251   288.9 um2    3251   288.9 um2
   total                  41707  6675.1 um2   44625  7073.7 um2   45170  7135.8 um2   45170  7135.9 um2

45,170 placed cells and 7,135.9 um2, against 51,311 and 8,130.4 um2 in release 2.0; synthesis gave 39,124 cells and 9,579 registers.
SLVT is 5.9% of the placed cells, and the scan chains hold 598 or 599 flops.

Own checks
==========

- ``make check-clock-tree`` passed at SS, TT and FF, and failed on a skew limit of 5 ps and on a sample input reference 10 ps off.
- ``make row-timing``: our side at most 320.8 ps (``res_out_valid``, receive side), each boundary +270.7 ps of setup at SS and +89.1 ps of hold at FF, 89.1 ps of skew allowed between neighbors; it failed on a view arc 700 ps slow.
- ``make check-views``: func and shift views within 0.42 ps of flat timing at SS, TT and FF, no port untimed; it failed on an arc 8 ps slow in each mode and on a cut and an empty flat table.
- ``make check-handoff-sdc``: both grades, func and shift at SS and FF, within 1 ps (0.000 ps on the worst slacks); it failed on a hold budget without the clock arrival.
- ``make scan-shift`` (16 chains, 9,579 flops), ``make x-reset``, ``make reset-state``, ``make lane-groups`` and ``make check-pin-order`` passed, and each failed on its bad input.

Not checked
===========

The SRAM figures rest on the kit's typical-only model and the limits' added power, so they are estimates, and the power comes from a zero-delay run without glitches.
The layout was judged at 1,200 MHz and 1,000 MHz only with the workload of the testbench.
