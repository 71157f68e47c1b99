=======================================
Run 45: edges and outcomes at the ports
=======================================

Read against the ports, the interface note left the outcome or the cycle of six cases open: what ``MODE`` reads back after a value over 11, a register write past address 0xFFFF, a frame start with ``CONTROL.enable`` clear inside or after a capture, the edges at which port events change the registers and a read samples them, a training write just before a reset, and where the result chain's arbitration count starts after reset.
The RTL already does one thing in each case, the same in every release, and that behavior meets the requirements, so the documents were completed and the RTL left as it is.
Each figure now in the documents was measured by this run.

Run
===

``make port-edges`` at commit ``8d5222e`` runs ``tests/port_edges_tb.sv`` in the simulator on the RTL of release 2.2 (``rtl/``), of release 2.3 (the patched copy) and of release 2.3 with the derivative's lanes (``eco/compact_lanes.patch``), in 27 s with the patched copy made.
Every trial starts with a reset of the specified 16 cycles, so each figure is taken with the chains empty, ``res_out_ready`` high and nothing on ``res_in`` unless the trial offers it.
The testbench places each word, sample and reset at the edge it names, judges every figure against the one written in the specification, and prints each on a line that begins with ``MEASURE``.
A register read is judged against the register file after the edges on either side, through references into the design, and so is a register write's effect on ``CONTROL``.
Every other figure is seen at the ports: through reads, through the burst number and the overrun count, or through the tap words and the edges at which they leave ``res_out``.

.. code-block:: text

   port_edges_tb : PASS                                      (release 2.2, release 2.3, derivative)
   port edges: 59631 checks, 0 errors, 1071925 edges         (each of the three)

The three logs give the same ``MEASURE`` lines.
The same testbench, copied beside the RTL, ``design.json`` and memory models of each earlier release's commit, passed on releases 1.0 (``d7bba6c``), 2.0 (``23b5f5f``), 2.1 (``7d8f51b``) and 2.2 (``eb06538``), and on release 1.1's RTL patch applied to release 1.0's at ``aa4bb4c``, with 59,631 checks and no error in each.
Releases 2.4 and 3.0 carry the RTL of releases 2.2 and 2.3.

Edges
=====

.. list-table::
   :header-rows: 1

   * - Event
     - Trials
     - Seen
   * - register write, payload word at W
     - ``CONTROL`` set and cleared
     - old value after W, new after W + 1
   * - register read, header at W
     - ``STATUS`` and ``BURST`` read at F - 1 and F, ``OVERRUN_COUNT`` and ``STATUS`` at X and X + 1, ``STATUS`` at E - 2 and E - 1, 18 trials
     - every reply equal to the registers after W + 1; after W or W + 2 differs in each pair
   * - frame start at X sees ``CONTROL.enable`` after X
     - enable set by a write whose payload word is taken at X - 1, and at X; cleared in mid-capture at X - 1, and at X
     - accepted (``BURST`` 1) and ignored (``BURST`` 0); not counted (``OVERRUN_COUNT`` 0) and counted (1)
   * - accepted frame start
     - reads at F - 1 and F
     - ``capture_busy`` and ``BURST`` 0, then 1: set at F + 1
   * - overrun at X
     - reads at X and X + 1
     - ``OVERRUN_COUNT`` 0 and ``overrun_seen`` 0, then 1 and 1: set at X + 2
   * - ``SHIFT`` and ``MODE`` copy
     - ``SHIFT`` 0 to 4 and ``MODE`` 0x01 to 0x00, payload words at F + 1,023 and F + 1,024
     - at F + 1,023 the estimate uses the new value (taps scaled by 4; 192 taps), at F + 1,024 the old one (unscaled; 384 taps): copied at F + 1,025
   * - ``capture_busy`` falls at E = F + 2,148 + 1,120 (P - 1)
     - ``MODE`` 0x00, 0x01, 0x10, 0x21 and 0xBB (P = 2, 4, 4, 12 and 288), next frame start at E - 1 and at E
     - at E - 1 ignored and counted, ``capture_busy`` still 1 after E - 1; at E accepted (``BURST`` 2), ``capture_busy`` 0 after E; E = F + 3,268, 5,508, 5,508, 14,468 and 323,588
   * - tap j leaves ``res_out``
     - every tap of eight estimates, 29,760 taps, ``MODE`` 0x00 to 0xBB
     - every tap at F + 2,164 + 1,120 floor(j / 96) + (j mod 96), each equal to the testbench's own reference

Outcomes
========

.. list-table::
   :header-rows: 1

   * - Case
     - Seen
   * - ``MODE`` written 0xCC, 0x0D, 0xF3 and 0x5A
     - reads 0xBB, 0x0B, 0xB3 and 0x5A
   * - register write of five words at 0xFFFE
     - ``CONTROL`` 1 and ``SHIFT`` 9 from the fourth and fifth words; ``ID`` and ``MODE`` unchanged, 0xFFFF reads 0
   * - ``CONTROL.enable`` cleared in mid-capture, a frame start at sample 500 and another 1,500 cycles after F
     - the capture ends on schedule and all 192 taps equal the reference with sample 500 in place, so its sample was taken; ``OVERRUN_COUNT`` 0, ``overrun_seen`` 0, ``BURST`` 1
   * - the same with ``CONTROL.enable`` kept set
     - the same taps; ``OVERRUN_COUNT`` 2 and ``overrun_seen`` 1
   * - training group whose last payload word is taken at R0, the first edge that samples ``rst_n`` low, and at R0 + 1
     - at R0 the word is written, at R0 + 1 the old word stays; ``cfg_in_ready`` is high at R0 + 1 and low at R0 + 2
   * - ``strap_id`` 15, a read at the first edge after reset, with the result chain idle and with upstream words offered from the first edge
     - idle: the reply leaves 5 edges after its header; with upstream words: 15 of them go ahead of the reply, which leaves 18 edges after its header, and 15 again ahead of the second reply

With ``strap_id`` 15 a reply waits, so the count's start shows: a count that left reset saturated would have sent the reply as soon as it arrived, after the few upstream words that passed before it.
A smaller ``strap_id`` shows nothing here, because the upstream words that pass before the reply arrives are counted too.

Bad inputs
==========

``make port-edges-fails`` runs the testbench on two patched copies of release 2.2's RTL and requires it to fail on each:

.. code-block:: text

   ERROR strap 15, upstream words from reset, edge 1071925: strap 15, upstream words from reset: upstream words ahead of reply 1: 2, expected 15
   ERROR MODE read-back, edge 64: MODE 0xcc read back: 204, expected 187

The first copy (``tests/cases/arbiter_count_saturated.patch``) lets the arbiter leave reset with its count at 15, the second (``tests/cases/mode_unclamped.patch``) stores ``MODE`` unclamped.
Beside these, each documented figure moved by one edge in a copy of the testbench, not committed, (the write, read, enable, busy, overrun, copy, busy-fall and tap edges, and the write edge in both directions) made the testbench fail, with 3 to 61 errors each.

Not checked
===========

- The saturation row (a tap written at F + 2,155 + ...) is not judged here. The main testbench's ``meet`` run judges it together with the register write row from the ports.
- Every figure is taken with nothing stopping the chains. The documents state the rows only for that case, and the run does not show how far a waiting reply, a held forward path or a stalled sequencer moves them.
- The runs are of the RTL only. The routed netlists' timed runs run the main testbench, not this one.
- Before this run the specification gave two rows, measured on release 2.3's patched RTL by a probe beside the testbench that printed the edge of each tap's write and of each ``STATUS`` write (every tap of the ``workload`` and ``meet`` runs, 4,608 and 3,648 taps). That probe was not committed, and its text has left the specification.
