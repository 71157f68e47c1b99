===========================================
Run 01: first synthesis and the lane count
===========================================

We synthesized the full RTL at the slow corner (LVT, RVT and SLVT, every register kept) with ``LANES`` at each of the three counts that divide 192, from the same sources with only the package parameter changed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Registers
     - Area (um2, SRAMs included)
     - Cycles a received channel
   * - 64
     - 34,068
     - 7,329
     - 18,767
     - 12 x 3 x 1,088 = 39,168
   * - 96
     - 47,039
     - 9,309
     - 20,565
     - 26,880
   * - 192
     - 84,132
     - 15,261
     - 25,939
     - 14,592

96 lanes come nearest the planned 50,000 cells (2,961 under), so ``LANES`` stays at 96, and the planned size needs no correction.
Cell area without the SRAMs is 6,520 um2 at 96 lanes, close to the plan's 6,500 um2 estimate.
The 96-lane figures include the per-lane command register added after run 02.

Not checked here: timing (the synthesis estimate uses wire loads by fan-out only), and the 64 and 192 lane variants were not simulated.
