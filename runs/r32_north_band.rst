==========================================
Run 32: release 2.2's north band, measured
==========================================

The derivative of release 3.0 keeps the SRAM row in a core 22 um narrower and 11 um lower, so its north band has 72% of release 2.2's area (specification, Release 3.0).
Before any script of the derivative, we measured where release 2.2's cells stand and how densely the smaller band would hold them.
``scripts/north_band.py`` reads the placed DEF (``3_place.def``, before the tree) and the final DEF (``6_final.def``) of release 2.2's layout from a build of commit ``e55e4a6``, the layout of run records 23 and 30, with the kit's cell LEFs and the SRAM's.
It finds the SRAM row, its halo, the five channels and the four pair gaps from the SRAMs' placement and orientation, and sorts every standard cell by the region of its centre.
Cells named by their unit take that unit, the synthesized flat cells take the unit most common among the cells they share nets with, and buffers, the tree, spares and taps are counted by kind.
Fill and decap cells are left out.

.. code-block:: text

   6_final.def: core 2.052 2.160 279.990 140.940, SRAM row 19.440 to 262.564 um, band from 88.160 um, halo 2.0 um
   cell area without taps 7187.7 um2
   band here: 52.78 x 277.938 um = 14670 um2, soft blockages 239.8 um2, taps 43.0 um2, density 40.7%
   band there: 41.44 x 255.528 um = 10589 um2 (72% of here), free 10318 um2 after blockages and taps
   end gaps there: 4.20 um of rows beside each end of the row, 723 um2 both (here 15.39 um, 2650 um2)
   density there, cells now above the row:           5849.5 um2   56.7%
   density there, and the channel cells:             7179.1 um2   69.6%

The total without taps is sign-off's cell area of run record 23 to the tenth, so every cell was counted once.

Cells by unit and region
========================

Cell area in um2, placed before the tree and final.
The pair gaps and the halos hold no cell in either layout and are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - North band, placed
     - North band, final
     - Channels, placed
     - Channels, final
     - End gaps, final
   * - lane array
     - 4,696.6
     - 4,792.7
     - 0.0
     - 0.0
     - 7.8
   * - command distribution
     - 44.6
     - 44.6
     - 11.3
     - 11.3
     - 0.0
   * - sample input
     - 16.3
     - 15.3
     - 320.2
     - 304.5
     - 0.0
   * - feed and training reads
     - 51.0
     - 51.3
     - 448.3
     - 457.1
     - 0.0
   * - sequencer and scaler
     - 169.8
     - 172.7
     - 0.3
     - 0.2
     - 0.0
   * - register file and chains
     - 371.1
     - 374.9
     - 102.1
     - 101.5
     - 0.0
   * - tap store and drain
     - 68.0
     - 68.2
     - 177.8
     - 179.3
     - 0.0
   * - clock tree
     - 
     - 24.3
     - 
     - 15.9
     - 0.6
   * - hold, repair and port buffers
     - 132.7
     - 200.1
     - 57.0
     - 226.7
     - 0.2
   * - spares
     - 104.5
     - 104.5
     - 0.0
     - 0.0
     - 0.0
   * - other
     - 0.3
     - 0.8
     - 0.0
     - 33.0
     - 0.0
   * - all but taps
     - 5,655.0
     - 5,849.5
     - 1,117.0
     - 1,329.6
     - 8.6
   * - taps
     - 43.0
     - 43.0
     - 93.0
     - 93.0
     - 37.2

The band holds the lane loop, the chain stages, the sequencer, scaler and register file, and every spare group.
The channels hold the SRAMs' wrapper logic (the feed and training reads, the sample input, the tap store and drain) and, at the final layout, most of the hold buffers in front of the SRAMs.
The end gaps of release 2.2 are 15.4 um of rows beside each end and hold only taps, 7.8 um2 of lane cells and the first two trunk buffers.
"Other" is 739 flat inverters, mostly in the channels, that drive SRAM inputs and are driven by hold buffers at the final layout, so no neighbour gives them a unit (they are the tap store's write data, for example).

Density of the derivative's band
================================

The derivative's band is 41.44 x 255.528 um = 10,589 um2.
Its channels and their mouths are release 2.2's, so the mouths' soft blockages take the same 239.8 um2 of it, and the taps, scaled by the band's area, about 31 um2; 10,318 um2 stay free.

.. list-table::
   :header-rows: 1

   * - Cells put in the derivative's band
     - Placed
     - Final
   * - release 2.2's band (its own, 14,387 um2 free)
     - 39.3%
     - 40.7%
   * - those above the row in release 2.2
     - 5,655.0 um2, 54.8%
     - 5,849.5 um2, 56.7%
   * - those and the channel cells
     - 6,772.0 um2, 65.6%
     - 7,179.1 um2, 69.6%
   * - every cell but the taps
     - 6,780.2 um2, 65.7%
     - 7,187.7 um2, 69.7%

The plan expected about 50% and accepts 70% at global placement with no global-route overflow.
With the channels keeping their cells, as they can because their width does not change, the band should stand near 55% at placement, against 39% in release 2.2, and near 57% with the tree and hold buffers in.
Even if every channel cell had to move up, the band would stay under 70%, so no SRAM needs to move for area.
The narrower end gaps (4.2 um of rows each, 723 um2 both, against 2,650 um2) lose nothing that release 2.2 put there beyond the two trunk buffers, and a trunk buffer (1.19 um wide) fits a 4.2 um row piece with a tap at each end.

The figures rest on release 2.2's netlist and placement; the derivative's placement, with release 2.3's logic and its own repair and hold buffers, is the figure that counts (run record 33).

The control cluster's box
=========================

The derived spare points put the control-cluster groups on a grid over the cluster's placed box.
On release 2.2's global placement (``3_3_place_gp.def``) the 1,430 named cells of the sequencer, scaler, register file, reply, result arbiter, feed, drain and command root span x 88.8 to 193.7 um and y 8.0 to 100.7 um between their 10th and 90th percentiles, and 65% of them stand below the band, in the channels.
The box therefore reaches into the SRAM row, and only the band's part of it (about 12.5 um high in release 2.2) holds points; the derivative's spare plan must clamp the box to the band, as the specification says.

Bad input
=========

On a copy of the placed DEF with the ten SRAMs taken out, the script stops with exit status 1:

.. code-block:: text

   north band: build/north_band/no_srams.def holds no SRAM, so there is no row to measure against

It stops in the same way when a master has no LEF (``... has master TAPCELL_ASAP7_75t_L, which no LEF given defines``).

Not checked
===========

- The units of flat cells come from their net neighbours, not from the netlist's hierarchy, which synthesis flattened; a cell between two units takes the more common one.
- The density counts cell area against free row area. It says nothing of routing, which the first placement's global route must show (run record 33).
