==============================================
Run 16: where release 2.0's power goes
==============================================

We measured the power of release 2.0's layout (commit ``23b5f5f``, the layout of run 15) before changing anything.
``make power-breakdown`` times the final database in the router's timer at TT with the typical-corner parasitics that sign-off extracted for each grade, and sets every pin to the toggle rate and duty that sign-off's gate-level run of the sustained workload (``+test=workload``, 55,942 cycles) gave it.
It then holds every data pin and output of the registers and clock gates still and times them again, so that what stays of a register's internal power is what its clock pin takes.
The logic figures agree with sign-off's ``power_mw`` less ``macro_power_mw`` within 0.01 mW (36.78 against 36.77 mW, and 30.67 mW at 1,000 MHz).
The activity comes from a zero-delay run, so glitches are left out, as they are in sign-off's figure.

The SRAM figure is the kit's model of the 256x128 macro, which charges clock-pin energy on every edge whether or not the macro is accessed (about 3.36 mW a macro at 1,200 MHz), plus the 1.8 mW (1.5 mW at 1,000 MHz) that the limits add for each macro.
Both parts are estimates.

By group
========

.. list-table:: Logic power at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - 1,200 MHz
     - 1,000 MHz
   * - Clock tree buffers (cells and the nets they drive)
     - 3.26
     - 2.69
   * - Clock gates (cells and gated nets)
     - 2.96
     - 2.42
   * - Register clock pins
     - 8.44
     - 7.04
   * - Register data (the rest of the registers' power)
     - 7.50
     - 6.17
   * - Combinational logic
     - 13.55
     - 11.19
   * - Repair buffers
     - 0.42
     - 0.35
   * - Port buffers
     - 0.18
     - 0.15
   * - Scan enable tree (static in the workload)
     - 0.00
     - 0.00
   * - Hold buffers
     - 0.75
     - 0.62
   * - Leakage
     - 0.05
     - 0.05
   * - Logic
     - 36.78
     - 30.67
   * - SRAM macros, model and added (estimate)
     - 33.62 + 18.00
     - 28.22 + 15.00
   * - Total
     - 88.40
     - 73.90

By unit
=======

A cell without a unit in its name (logic from synthesis, buffers) takes the unit of the named registers that it feeds.

.. list-table:: Logic power by unit at 1,200 MHz (mW)
   :header-rows: 1

   * - Unit
     - Tree
     - Gates
     - Clock pins
     - Data and logic
     - Total
   * - Lane array (sums, pending carries, command copies)
     - 1.52
     - 1.97
     - 5.36
     - 17.62
     - 26.49
   * - Sample line (lane samples, feed)
     - 0.33
     - 0.93
     - 1.87
     - 2.48
     - 5.62
   * - Command distribution
     - 0.09
     - 0.00
     - 0.15
     - 0.21
     - 0.46
   * - Capture and sample input
     - 0.44
     - 0.02
     - 0.26
     - 1.33
     - 2.05
   * - Control and scaler
     - 0.24
     - 0.01
     - 0.17
     - 0.13
     - 0.55
   * - Tap store and drain
     - 0.24
     - 0.01
     - 0.08
     - 0.07
     - 0.40
   * - Chains
     - 0.42
     - 0.02
     - 0.55
     - 0.56
     - 1.55

In the lane array, 12.9 mW of the 17.6 mW is logic: about 6,300 full adders, 3,900 sum input selects and the sign select.
The sum registers' upper bits toggle 0.13 times a cycle on the workload, against 0.48 for the lower bits, because the sums cross zero now and then; the addends' upper 12 bits, sign-extended and inverted for a negation, follow every sample.

Clock gates and SRAMs
=====================

.. code-block:: text

   gates                                                count    duty      mW
   lane sum gates (one a lane)                             96   0.961   1.926
   lane sample gates (one a lane)                          96   0.961   0.897
   sample input slot gates                                 18   0.005   0.020
   configuration gather gates                               4   0.003   0.010
   feed channel gates                                       6   0.040   0.009
   the 19 others                                           20   0-0.28  0.033

   macro                  model mW  with add   access    write
   capture 0                 3.385     5.185   0.2448   0.0046
   captures 1 to 5           3.359     5.159   0.0046   0.0046
   tap memories 0 to 2       3.360     5.160   0.0137   0.0069
   training memory           3.363     5.163   0.0172   0.0034

The workload runs two received channels, both captured in capture SRAM 0, so the other capture macros see only the burst writes.
Each macro's figure hardly depends on its duty, which is the model's clock-pin charge.

Hold buffers
============

.. code-block:: text

   delayed pin                   count       mW      um2
   SRAM input                     1767    0.154    149.2
   sample input register           638    0.321     55.8
   other register or gate          404    0.187     35.9
   scan input of a flop            386    0.081     29.7
   chain port register              95    0.002      7.0

The flow repairs hold to a 15 ps margin at FF on estimated wires.
The router's timer reads +10.9 ps on the routed, extracted layout, and sign-off reads the same +10.9 ps at FF (a scan hop between lanes 16 and 30), so routing took about 4 ps of the margin and the margin is not spare.
The SRAM inputs hold the most buffers but draw little, because the macros are accessed in under 25% of cycles; the sample input buffers draw more, since the testbench drives the bus in every cycle of a burst.

Cells
=====

The 51,311 placed cells are 44,993 from synthesis, 417 port buffers, 1,766 repair buffers, 592 in the scan enable tree, 260 in the clock tree and 3,283 hold buffers, 8,130.4 um2 in all (``make path-tables``, the stage table of added cells).
Synthesis gave 45,143 cells, and the layout's repair took 150 of them out.

What it points to
=================

The lane array and the sample line take 32.1 of the 36.8 mW.
Their clock pins and registers are inherent to 96 lanes that load in almost every cycle, so the fixes go to the lane logic, which switches in its upper half for no change of the sum, and to the 192 lane clock gates, which are open 96% of the time and each add a large gate's clock-pin energy.
The hold buffers, the command copies' control bits and the non-lane registers hold under 2 mW between them.
