=====================================================
Run 34: the derivative's logic power against 32.5 mW
=====================================================

The derivative's first layout read 32.65 mW of logic power at 1,200 MHz, over its budget of 32.5 mW (run record 33).
Against release 2.2 the clock tree buffers drew 0.59 mW more, the combinational logic 0.26 mW and the hold buffers 0.12 mW.
The tree builder had made 308 leaves, many of them clusters of 6 to 15 sinks, where release 2.2's tree has 230, and the SRAM inputs took 2,197 hold buffers against 1,341.
The placer had also spread 526 um2 of the band's cells into the channels and end gaps, because its target density of 0.55 caps every region of the smaller band.

Each attempt below was built in a folder of its own from the same placement, with one setting changed in a copy of the derivative's settings, and judged at global route by ``make stage-power`` and ``make stage-paths`` and then, where it looked useful, by sign-off's ``power``, ``slack``, ``ir`` and ``clocks`` checks of ``guahayona_ce_compact_1200`` on the routed layout (``signoff run ... --only power,slack,ir,clocks -D build=FOLDER``).
The global-route estimate reads about 0.7 mW above sign-off's figure and moved by up to 0.2 mW with placement noise, so only sign-off's figure decided.

.. list-table:: Attempts at 1,200 MHz (logic power is sign-off's power_mw less macro_power_mw)
   :header-rows: 1

   * - Attempt
     - Leaves, tree wire
     - Estimate at global route
     - Logic power
     - Setup at SS
     - Hold at FF
     - IR drop
   * - first layout: the tree builder's own clusters, density 0.55
     - 308, 16,593 um
     - 33.32 mW
     - 32.65 mW
     - +39.7 ps
     - +11.8 ps
     - 2.91%
   * - 1: sink clusters of up to 40 within 60 um
     - 261, 16,719 um
     - 33.04 mW
     - 32.47 mW
     - +37.4 ps
     - +11.8 ps
     - 2.96%
   * - 2: the tree's slew aim raised from 60 to 80 ps at SS
     - 284, 16,587 um
     - 33.48 mW
     - not run
     - 
     - 
     - 
   * - 3: each SRAM's clock taken two buffers ahead of its leaf, not one
     - 308, 16,593 um
     - 33.18 mW
     - 32.83 mW
     - +17.8 ps
     - +13.4 ps
     - 2.95%
   * - 4: placement density 0.65
     - 241, 14,628 um
     - 
     - 32.17 mW
     - +44.4 ps
     - +9.2 ps
     - 3.18% (VSS)
   * - 5: placement density 0.70, the plan's accepted band density
     - 220, 14,125 um
     - 
     - 31.83 mW
     - +39.8 ps
     - +11.2 ps
     - 3.30% (VSS)

- Attempt 2 showed that the leaves are not bound by slew: the largest slew at a register fell from 59.2 to 56.3 ps, and the tree builder made as many small clusters as before.
- Attempt 3 cut the SRAM hold buffers from 2,197 to 233, but the new loads on the upper tree moved the chain registers' clock, and the worst setup path fell to +17.8 ps, under the +25 ps floor, while the logic power rose.
- Attempts 4 and 5 kept the lanes in the band (lane area in the end gaps 247, 87 and 41 um2) and cut the tree and its wire most, but concentrated the band's current: the VSS drop at the band's top reached 3.18% and 3.30%, at (123.8, 123.7) um, 34 um above the VSS feed row at 89.8 um, where VDD has a feed row at 111.4 um.
  The M7 straps are already at the widest width of the layer's table (0.544 um), so the grid cannot carry more on the same layers and pitch.
- Attempt 1 was kept (``flow/compact.mk``): the derivative's settings ask the tree builder for clusters of up to 40 sinks within 60 um, and the logic power meets its budget with every other target met.

.. code-block:: text

   [INFO CTS-0100]  Leaf buffers 261
   [INFO CTS-0901]  Latency 257.2 - 274.1 ps, skew 17.0 ps, largest slew at a register 59.4 ps, wire 16719 um
   eco: before, setup 38.2 ps at SS (0 endpoints under 10 ps), hold 11.8 ps at FF (0 under 8 ps); chain budget -1.2 ps (3 under 0 ps)
   eco: cells added 0, removed 0, resized 2, moved 0; nets routed again 4
   eco: after, setup 38.2 ps at SS (0 endpoints under 0 ps), hold 11.8 ps at FF (0 under 0 ps); chain budget 7.8 ps (0 under 0 ps)

The main build rebuilt from the committed settings gave a final DEF equal to the attempt's, byte for byte.

Margins
=======

The kept layout meets the logic power budget by 0.03 mW and the IR limit by 0.04 points, so both are thin.
The flow is deterministic at eight threads, so a rebuild reads the same figures, but any change to the derivative's layout must be judged against both again.
The two pull against each other in this outline: a denser band saves power and raises the VSS drop, and a sparser one does the opposite.
The VSS drop depends on where the chip's M8 straps cross the block; with release 2.2's phase from the die origin the top VSS row falls 1.2 um outside the shorter die, and the integration notes state the crossings that the figure assumes.
