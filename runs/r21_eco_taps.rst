=============================================
Run 21: nets that release 2.3's ECO taps
=============================================

Release 2.3 adds ``STATUS`` bit 11 (``saturation_seen``) and ``ID`` bit 16 (``revision`` = 1) by a metal-only ECO on release 2.2's routed database.
The ECO taps nets that the final netlist already has, and each of them must first be proved equal to its RTL signal (design review E1).
Release 2.2 is not built yet, so we ran the finder and the proof on release 2.1's final netlist and DEF, copied into the build folder, to see how synthesis built each signal and to size the ECO.

.. code-block:: text

   make eco-taps eco-taps-proof ECO_NETLIST=$PWD/build/rel21/6_final.v ECO_DEF=$PWD/build/rel21/6_final.def

Method
======

- ``scripts/eco_taps.py`` evaluates the netlist with the Liberty functions of its cells on bit-parallel random vectors, with registers, SRAM outputs and input ports free.
  Each signal of ``eco/taps.json`` is a function over registers and ports whose names every build keeps.
  Its points are half in its on-set and half in its off-set, and each point is followed by its one-bit neighbours.
- A net whose cone reads more than the signal's inputs is drawn again with those inputs biased too.
  A net that reads exactly the signal's inputs is preferred, and the copy nearest the entry's ``near`` register in the DEF is taken.
- ``make eco-taps-proof`` brings the found nets out as ``probe_*`` ports of a copy of the netlist and proves them against the same signals brought out of a copy of the RTL patched by ``eco/taps_rtl.patch``.
  Registers are free, as in ``make equiv``, because paired registers gave no answer (3,080 registers without a partner by name).

Found nets
==========

Every flop is an SDFH with QN only, so a register's own net is its complement, and several signals exist only as complements.

.. list-table::
   :header-rows: 1

   * - Signal
     - Net
     - Driver
     - Cone
     - Note
   * - internal reset
     - ``net2321``
     - BUFx2 ``rebuffer2321``
     - 0
     - one of 16 true copies of the QN of ``u_reset.rst``, the one nearest ``u_regs``
   * - not ``rounded_valid``
     - ``_09574_``
     - QN of ``u_core.u_scaler.rounded_valid``
     - 0
     - its true copy is the enable of the output clock gate
   * - fits of ``shifted_i`` (not overflow)
     - ``_14609_``
     - AO32x2 ``remap3512``
     - 33
     - reads only ``rounded_i[19:15]`` and ``shift``, and is the saturation mux's select
   * - fits of ``shifted_q``
     - ``_14536_``
     - AO21x2 ``remap3511``
     - 34
     - the same for Q
   * - not ``write_status``
     - ``_42799_``
     - OR3x1 ``_72088_``
     - 58
     - drives the clears of the three sticky bits; no true copy
   * - not ``write_data[11]``
     - ``net2240``
     - INVx2 ``rebuffer2240``
     - 0
     - copy of the QN of ``u_cfg.u_in_stage.out_data[11]``
   * - not the ``STATUS`` read select
     - ``_13562_``
     - OR5x1 ``_45673_``
     - 10
     - over ``u_cfg.u_reply.address``; no true copy
   * - not the ``ID`` read select
     - ``_13552_``
     - OR5x1 ``remap3446``
     - 9
     - no true copy
   * - ``training``, and its complement
     - ``net1634``, ``net2996``
     - ``rebuffer1634``, ``rebuffer2996``
     - 0
     - copies nearest read data bits 16 and 11
   * - not the D of read data bit 11
     - ``_13613_``
     - OA332x1 ``_45724_``
     - 19
     - the D pin takes it through INVx1 ``_45725_``
   * - D of read data bit 16
     - ``_13630_``
     - NOR2x1 ``_45741_``
     - 5
     - training and ``train_rd_resp_data[16]``

Both fits nets were also compared with the fits test on all 512 combinations of their nine inputs.
The mux select is fits itself, so it is 1 at exactly 32,767 and -32,768 and passes the shifted value, which equals the limit.
It is computed in every cycle from the held ``rounded_i`` registers, so the set still takes ``rounded_valid``.
``shifted_i[18]`` has no net, because synthesis folded it into the fits test, and ``write_address == STATUS`` has none, because the compare is merged into the write decode.
The read data register ``u_cfg.u_reply.data`` has no enable logic and runs on the clock gate ``u_cfg.u_reply.u_data_gate``, so the ECO changes only the D of bits 11 and 16.

The ECO these nets allow is 10 spare gates and one spare flop: an AOI22 for the set, four NOR2 for clear, keep and the next state, a NOR2 and two NAND2 that OR the ``STATUS`` term into bit 11, and an INV and an OAI22 that OR the ``ID`` term into bit 16.
Read data bit 16 is placed at the south edge (143, 6 um), about 90 um from the read selects.

Results
=======

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Wall time
   * - ``make eco-taps``
     - PASS, 12 signals, 50,176 vectors, the same nets for seeds 1, 2 and 3
     - 15.8 s
   * - ``make eco-taps-fails``
     - fails on the new clear term, on ``shifted_i[18]`` and on ``write_status`` in true polarity
     - 14.3 s
   * - ``make eco-taps-proof``
     - equivalent, 113 outputs compared (101 of the design and 12 probes)
     - 12.0 s
   * - ``make eco-taps-proof-fails``
     - not equivalent at ``probe_read_id_n``, given the ``STATUS`` select's net
     - 23.5 s

.. code-block:: text

   reset                  net net2321, root _09351_ (inverted), cone 0 cells, 29 copies, 4 other roots
   fits_i                 net _14609_, root _14609_, cone 33 cells, 1 copies, 0 other roots
   write_status_n         net _42799_, root _42799_, cone 58 cells, 1 copies, 0 other roots
   taps: 12 signals, 50176 vectors, read 4.1 s, total 15.4 s
   taps: PASS
   equivalence: 113 outputs compared
   equivalence: PASS

Random vectors cannot separate nets that differ only on rare events.
Four nets such as ``_14199_`` (reset or a counter's clearing write) matched the reset on every vector, and the finder took the net that reads only ``u_reset.rst``.
The proof covers the nets that were taken, not those others.
Nothing ran on release 2.2, and the gate list was checked only as logic, on all 4,096 combinations of its twelve inputs.
