=======================================================
Run 24: release 2.3's metal-only ECO on release 2.2
=======================================================

Release 2.3 adds ``STATUS`` bit 11, ``saturation_seen``, and reads ``ID`` bits 23:16 as revision 1 (specification, Release 2.3).
We made the change on release 2.2's final database (run record 22, as make rebuilds it) by reconnecting pins of spare and existing cells and routing the nets whose pins changed, and judged it in both grades with every own check of the project (``make VARIANT=eco signoff-variant`` in a build of its own, eight cores).

.. code-block:: text

   SIGNOFF FAIL guahayona_ce-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels
   SIGNOFF FAIL guahayona_ce_1200-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The record had no row for the two new configurations yet.
``make signoff SIGNOFF_FLAGS=--record`` in the main build, started on commit ``92c5273``, then judged both releases in one run (55 min 30 s on eight cores) and renewed the record of all four configurations:

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS guahayona_ce-eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS guahayona_ce_1200-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Its figures are this record's.
Every other check passed, the frozen check and the fault ``release_2_2_status`` among them.

Taps
====

``make eco-taps`` names each net that the change taps by its function over registers and ports in release 2.2's netlist (``eco/taps.json``), and ``make eco-taps-proof`` brings each one out as a port of a copy of the netlist and proves it against the same signal brought out of a copy of the RTL, before the change is made:

.. code-block:: text

   equivalence: 113 outputs compared
   equivalence: PASS

.. list-table:: Tapped nets
   :header-rows: 1

   * - Net
     - RTL signal
   * - ``net2321``
     - ``rst`` as the register file sees it (a buffered copy of ``u_reset.rst``)
   * - ``_09574_``
     - not ``u_core.u_scaler.rounded_valid``, the scaler's valid for the tap being written (the register's QN)
   * - ``_14609_``, ``_14536_``
     - saturate's ``fits`` test of ``shifted_i`` and ``shifted_q``, bits 19 to 15 all equal; not the overflow
   * - ``_42799_``
     - not ``write_status`` (``write_valid`` and a write address of ``STATUS``)
   * - ``net2240``
     - not ``write_data[11]``
   * - ``_13562_``, ``_13552_``
     - not the ``STATUS`` and ``ID`` read selects (``read_address`` of 4 and of 0)
   * - ``net1634``, ``net2996``
     - the reply's ``training`` and its complement
   * - ``_13613_``
     - not release 2.2's next state of read data bit 11
   * - ``_13630_``
     - release 2.2's next state of read data bit 16

The netlist holds write_status and the read selects only as their complements, and the saturation test only as fits, so the mapping below takes them in that polarity.
The fits nets are the saturation mux's selects, and the proof shows each equal to the RTL's test at every value, 32,767 and -32,768 included (design review E1).

Mapping
=======

The change is the cone of every register whose next state changes: the spare flop that holds the bit, and the reply's read data bits 11 and 16 (design review E2).
``eco/saturation_seen.tcl`` takes for each gate the nearest free spare of its kind to a register that it serves.
The control cluster's 20 groups held 40 NOR2, 40 NAND2 and 20 each of the other gates and flops, against the five NOR2, two NAND2, three other gates and one flop of the change.

.. list-table::
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Distance
   * - ``saturation_seen``
     - flop; D is the next state, QN the bit's complement
     - ``spare_control_37_flop``
     - 5.3 um from ``u_regs.overrun_seen``
   * - ``set``
     - AOI22 (fits_i, fits_q; not rounded_valid twice): rounded_valid and an overflow
     - ``spare_control_34_aoi22``
     - 5.2 um from ``rounded_valid``
   * - ``clear``
     - NOR2 (not write_status, not write_data[11])
     - ``spare_control_37_nor2_1``
     - 6.0 um
   * - ``keep``
     - NOR2 (QN, clear): the bit and no clear
     - ``spare_control_37_nor2_0``
     - 6.0 um
   * - ``hold_n``
     - NOR2 (set, keep)
     - ``spare_control_42_nor2_1``
     - 11.0 um
   * - ``next``
     - NOR2 (rst, hold_n), to the flop's D
     - ``spare_control_42_nor2_0``
     - 11.4 um
   * - ``status``
     - NOR2 (not STATUS select, QN)
     - ``spare_control_34_nor2_1``
     - 5.2 um from ``data[11]``
   * - ``read_n``
     - NAND2 (not training, status)
     - ``spare_control_34_nand2_0``
     - 4.7 um
   * - ``data_11``
     - NAND2 (release 2.2's next state of bit 11 inverted, read_n), to ``data[11]``'s D
     - ``spare_control_34_nand2_1``
     - 5.0 um
   * - ``data_n``
     - INV (release 2.2's next state of bit 16)
     - ``spare_control_34_inv_0``
     - 90.8 um from ``data[16]``
   * - ``data_16``
     - OAI22 (data_n twice; training, not ID select), to ``data[16]``'s D
     - ``spare_control_34_oai22``
     - 92.4 um

``u_cfg.u_reply.data[16]`` stands at the south edge in the channel between the training and tap memories, where no spare group stands, so its two gates take the nearest group and their output runs about 90 um.
The 11 spares are written to ``spares_used.txt`` beside the database, and the placed-design check judges them like the others but for their ties.

Routing and frozen figures
==========================

The script reconnected pins only, and routed again the 29 nets whose pins changed (the twelve tapped nets, ten new nets, the old D net of bit 11, the five tie nets that the spares left and the spare flop's QN net, which now also feeds two gates), with an incremental global route and a detailed route (under a second; no violation, no antenna violation).
The router also moved two neighbors.
Sign-off's frozen check against release 2.2's final DEF:

.. code-block:: text

   PASS  frozen       12 of 12 items passed
   ports, clock_tree, placement, base_layers, pins, pin_order, outline: 0 changes
   layer/V0, layer/V7, layer/M8, layer/V8, layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=31

The masks of the change are therefore M1 to M7 and V1 to V6, the layers that the table does not keep.
Each of the 31 nets was routed anew whole, and the tapped nets ran up to M7 in release 2.2, so M6 and M7 change too.

New paths
=========

At 0.833 ns, every endpoint of the change (``make path-tables``):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``spare_control_37_flop/D`` (saturation_seen)
     - +99.2 ps from ``rounded_i[19]``; +236.2 ps from ``strap_id[3]`` against its 1 ns bound
     - +60.2 ps
   * - ``u_cfg.u_reply.data[16]/D``
     - +109.9 ps from ``training``
     - +108.1 ps
   * - ``u_cfg.u_reply.data[11]/D``
     - +197.7 ps from ``address[11]``
     - +60.2 ps

The worst class at SS at 0.833 ns stays +48.4 ps (lane accumulate, and now control too); control moved from +49.4 to +48.4 ps, scan chain from +50.0 to +48.8 ps and sample input from +71.0 to +69.7 ps with the new loads on the tapped nets.
Hold at FF stays +11.3 ps, the setup slack at 1,000 MHz is +209.3 ps (the straps; release 2.2 +210.7 ps), and logic power stays 31.67 mW at 1,200 MHz.

Own checks
==========

Every own check ran on the changed database (``VARIANT=eco``) and passed, and each failed once on its bad input: the final placed-design check (11 spares used), the clock tree at SS, TT and FF (unchanged), the scan shift through all 16 chains, the four-state run, the views (0.45 ps at most), the hand-off constraints, row timing, the lane groups, the pin order and the reset-state runs on the patched RTL.
The change adds its own:

- ``make eco-equiv``: the equivalence checker proves the changed netlist equal to the patched RTL.
- ``make eco-equiv-fails``: release 2.2's netlist against the patched RTL ends in ``equivalence: FAIL (exit 2)``, inconclusive rather than a counterexample, because that netlist lacks the new register; the bench fault shows the difference in function.
- ``make eco-lef``: the LEF equals release 2.2's, 437 pins; ``make eco-lef-fails`` shows the comparison failing on a copy with one pin 0.036 um off.
- ``make eco-taps-fails`` and ``make eco-taps-proof-fails``: the finder fails on three signals that the netlist lacks, and the proof on the ID select's port given the STATUS select's net.

Not checked
===========

- The ECO's logic was mapped by hand onto spares and proved by equivalence; the patched RTL's own synthesis serves only as the reference.
- As for release 2.2, DRC ran on 87 of the die's 435 windows, the SRAMs are black boxes, and the gate-level runs are zero-delay.
