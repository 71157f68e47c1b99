=============================
Run 05: sign-off passes
=============================

With the SRAM clocks on the free-running tree and port buffers on the scan outputs (run 04), ``make signoff`` on commit 0f70b19 ended in SIGNOFF PASS.
A review of the changes since the plan then found the chain port registers behind clock gates whose enables took the port's valid or ready (design review C3).
They run on the free clock again, and ``make signoff`` on commit 6c69861 passed too, with ``--record``.
The directed run for the estimate queue followed (commit f28f0b6), and ``make signoff`` there gave the same figures and ``SIGNOFF PASS guahayona_ce: 29 passed``, the record check included.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 129 s
   PASS  clocks       10 of 10 items passed, 451 s
   PASS  gatesim      18 of 18 items passed, 531 s
   PASS  drc          3 of 3 items passed, 623 s
           note: the deck ran on 87 of the die's 435 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 638 s
           note: static, with ideal supplies: VDD at the 78 points of power.sources; VSS at the 78 points of power.sources
   PASS  mutants      2 of 2 items passed, 672 s
   SIGNOFF PASS guahayona_ce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - 0f70b19
     - 6c69861
   * - Setup slack, func, SS (ps)
     - +42.0
     - +43.6
   * - Hold slack, FF (ps)
     - +11.2
     - +10.5
   * - Setup slack, shift, SS (ps)
     - +213.6
     - +180.1
   * - Port registers from the mean, worst corner (ps)
     - 7.3 (530 registers)
     - 8.8 (627 registers)
   * - Clock skew, SS, SRAMs included (ps)
     - 32.9
     - 31.2
   * - IR drop (%)
     - 1.31
     - 1.43
   * - Synthesized cells
     - 47,029
     - 47,219
   * - Die (um)
     - 281.9 x 142.9
     - 282.0 x 143.0

The own checks passed in both runs: the final floorplan check (SLVT 8.5% at 6c69861), the clock tree at SS, TT and FF, the scan shift through all 16 chains, the four-state reset run, and the views against flat timing (worst 0.85 ps at SS).
Each ran its failing case too: a 5 ps skew limit, two swapped scan inputs, a one-cycle reset, and one view arc slowed by 8 ps, which the views check caught at +8.44 ps.

Left out: the IR analysis takes ideal supplies at the feed points, so the chip's own drop above M7 comes on top, and the SRAM figures rest on the typical-only abstract model.
