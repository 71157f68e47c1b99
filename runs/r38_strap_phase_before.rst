=========================================================
Run 38: the static drop at every phase, before the change
=========================================================

Release 3.0 met the 3% drop limit with 2.96% on VSS at 1,200 MHz, for one position of the chip's M8 straps only: VDD rows at 25.0, 68.2 and 111.4 um and VSS rows at 3.4, 46.6 and 89.8 um (run record 34).
The chip sets that position by where it places the row, so we measured the drop over one whole strap pitch on release 3.0's layout and on release 2.2's, before changing anything (specification, Release 3.1, Strap phase).

Method
======

``scripts/ir_sweep.py`` takes each layout's final DEF, finds every vertical M7 stripe of each rail and writes, for each phase, a copy of the grade's sign-off configuration whose feed points are the rows of that rail that cross its straps, at the x of each strap (``scripts/ir_phase.py``).
Each configuration runs sign-off's own ir check (``signoff run ... --only ir``, with the power check it needs) in an output folder of its own.
At phase 25.0 the writer gives release 3.0's committed 72 + 72 points exactly.

The phase is the height of a VDD strap above the die origin, modulo 43.2 um, and the VSS rows stand 21.6 um above the VDD rows.
The sweep takes 0 to 39.6 um in steps of 3.6 um, the four phases at which a row lies on an end of the M7 straps, and steps of 0.9 um on each side of each rail's worst of those.
Release 3.0's straps run from 2.151 to 129.609 um, so the end phases are 0.009 and 2.151 um for VDD and 21.609 and 23.751 um for VSS, and release 2.2's top end (140.949 um) gives 11.349 and 32.949 um.

The runs were made in a checkout of ``7561332`` on release 3.0's release-run build (run record 36, commit ``210a230``), two or three at a time for each grade.
That sweep found each rail worst at the edge of the two-row window, so the phases 0.01 um past each end joined it (``3bfb7b1``), and the sweeps were completed with ``ir_sweep.py --reuse``, which takes again only the runs whose every input is unchanged and adds the new phases and their fine steps.

Release 3.0
===========

.. list-table:: Release 3.0's static drop against the phase, each rail on its own (%)
   :header-rows: 1

   * - Phase (um)
     - VDD rows (um)
     - VDD, 1,000 MHz
     - VDD, 1,200 MHz
     - VSS rows (um)
     - VSS, 1,000 MHz
     - VSS, 1,200 MHz
   * - 0.000
     - 43.2, 86.4, 129.6
     - 1.54
     - 1.84
     - 21.6, 64.8, 108
     - 1.11
     - 1.32
   * - 0.009
     - 43.209, 86.409, 129.609
     - 1.54
     - 1.84
     - 
     - 
     - 
   * - 0.019
     - 43.219, 86.419
     - **2.84**
     - **3.40**
     - 
     - 
     - 
   * - 2.141
     - 45.341, 88.541
     - 2.61
     - 3.12
     - 
     - 
     - 
   * - 2.151
     - 2.151, 45.351, 88.551
     - 2.59
     - 3.10
     - 
     - 
     - 
   * - 3.600
     - 3.6, 46.8, 90
     - 2.38
     - 2.86
     - 25.2, 68.4, 111.6
     - 1.12
     - 1.34
   * - 7.200
     - 7.2, 50.4, 93.6
     - 2.07
     - 2.48
     - 28.8, 72, 115.2
     - 1.18
     - 1.41
   * - 10.800
     - 10.8, 54, 97.2
     - 1.74
     - 2.08
     - 32.4, 75.6, 118.8
     - 1.26
     - 1.50
   * - 14.400
     - 14.4, 57.6, 100.8
     - 1.40
     - 1.68
     - 36, 79.2, 122.4
     - 1.24
     - 1.48
   * - 18.000
     - 18, 61.2, 104.4
     - 1.31
     - 1.56
     - 39.6, 82.8, 126
     - 1.24
     - 1.49
   * - 21.600
     - 21.6, 64.8, 108
     - 1.26
     - 1.51
     - 43.2, 86.4, 129.6
     - 1.38
     - 1.65
   * - 21.609
     - 
     - 
     - 
     - 43.209, 86.409, 129.609
     - 1.38
     - 1.65
   * - 21.619
     - 
     - 
     - 
     - 43.219, 86.419
     - **2.86**
     - **3.43**
   * - 23.741
     - 
     - 
     - 
     - 45.341, 88.541
     - 2.61
     - 3.13
   * - 23.751
     - 
     - 
     - 
     - 2.151, 45.351, 88.551
     - 2.60
     - 3.11
   * - 25.200
     - 25.2, 68.4, 111.6
     - 1.14
     - 1.37
     - 3.6, 46.8, 90
     - 2.43
     - 2.92
   * - 28.800
     - 28.8, 72, 115.2
     - 1.14
     - 1.37
     - 7.2, 50.4, 93.6
     - 2.10
     - 2.52
   * - 32.400
     - 32.4, 75.6, 118.8
     - 1.22
     - 1.46
     - 10.8, 54, 97.2
     - 1.77
     - 2.12
   * - 36.000
     - 36, 79.2, 122.4
     - 1.29
     - 1.54
     - 14.4, 57.6, 100.8
     - 1.45
     - 1.74
   * - 39.600
     - 39.6, 82.8, 126
     - 1.41
     - 1.69
     - 18, 61.2, 104.4
     - 1.20
     - 1.44

The fine steps at 0.919 to 2.719 um and 40.519 to 42.319 um (VDD) and their VSS twins, and those around the first worst (0.351 to 4.851 um), are in the run folders' tables and left out here; the drop rises monotonically towards the phase 0.01 um past the top end.

- Each rail is worst where only two of its rows cross the straps, the window of 2.14 um just past the straps' top end, and worse as the window's rows move down from 45.35 and 88.55 um towards 43.21 and 86.41 um.
  There the upper row lies 43 um below the core's top and the band is fed from below only.
- At 1,200 MHz both rails exceed 3% over the whole window and for about 0.5 um beyond it, up to 3.40% on VDD and 3.43% on VSS; at 1,000 MHz the worst is 2.84% and 2.86%.
- The worst point of both rails is at the band's top over the lane array (VDD at (119.0, 128.8) um, VSS at (119.0, 123.1) um), and for the phases that give three rows it moves to the SRAM channels at 50 to 71 um.
- Release 3.0's assumed phase, 25.0 um, is near VSS's worst three-row phases: the 2.96% of its sign-off is 0.47 points under the rail's worst.

The current map of the probe at phase 1.08 um (rows 44.28 and 87.48 um, 3.24% on VDD and 3.26% on VSS) shows where the drop is taken: along the VSS strap at x = 122.85 um the M7 segments from the upper row at 87.5 um to the band's top carry 1.71 mA at the row, falling to zero at the top, and add 20.2 mV of the 22.8 mV at the worst point.
M5 and M6 dissipate 0.16 and 0.09 mW against M7's 0.70 mW, so the drop is the M7 straps' length above the last feed row, not the cuts or the lower layers.

.. code-block:: text

   87.48-88.23 I=1.71e-03 cum=0.95 mV
   100.39-101.03 I=8.32e-04 cum=11.32 mV
   113.19-113.83 I=4.96e-04 cum=17.66 mV
   128.55-129.19 I=0.00e+00 cum=20.24 mV
   M7 drop from row to top 20.2 mV

Release 2.2
===========

.. list-table:: Release 2.2's static drop against the phase, each rail on its own (%)
   :header-rows: 1

   * - Phase (um)
     - VDD rows (um)
     - VDD, 1,000 MHz
     - VDD, 1,200 MHz
     - VSS rows (um)
     - VSS, 1,000 MHz
     - VSS, 1,200 MHz
   * - 0.000
     - 43.2, 86.4, 129.6
     - 1.25
     - 1.50
     - 21.6, 64.8, 108
     - 1.58
     - 1.89
   * - 2.141
     - 45.341, 88.541, 131.741
     - 1.27
     - 1.52
     - 
     - 
     - 
   * - 2.151
     - 2.151, 45.351, 88.551, 131.751
     - 0.98
     - 1.17
     - 
     - 
     - 
   * - 3.600
     - 3.6, 46.8, 90, 133.2
     - 0.98
     - 1.17
     - 25.2, 68.4, 111.6
     - 1.32
     - 1.59
   * - 7.200
     - 7.2, 50.4, 93.6, 136.8
     - 0.97
     - 1.17
     - 28.8, 72, 115.2
     - 1.12
     - 1.34
   * - 10.800
     - 10.8, 54, 97.2, 140.4
     - 0.95
     - 1.14
     - 32.4, 75.6, 118.8
     - 0.94
     - 1.12
   * - 11.349
     - 11.349, 54.549, 97.749, 140.949
     - 0.94
     - 1.13
     - 
     - 
     - 
   * - 11.359
     - 11.359, 54.559, 97.759
     - **2.43**
     - **2.92**
     - 
     - 
     - 
   * - 14.400
     - 14.4, 57.6, 100.8
     - 2.13
     - 2.55
     - 36, 79.2, 122.4
     - 0.99
     - 1.18
   * - 18.000
     - 18, 61.2, 104.4
     - 1.87
     - 2.24
     - 39.6, 82.8, 126
     - 1.08
     - 1.29
   * - 21.600
     - 21.6, 64.8, 108
     - 1.61
     - 1.93
     - 43.2, 86.4, 129.6
     - 1.21
     - 1.45
   * - 23.741
     - 
     - 
     - 
     - 45.341, 88.541, 131.741
     - 1.22
     - 1.46
   * - 23.751
     - 
     - 
     - 
     - 2.151, 45.351, 88.551, 131.751
     - 0.96
     - 1.15
   * - 25.200
     - 25.2, 68.4, 111.6
     - 1.34
     - 1.61
     - 3.6, 46.8, 90, 133.2
     - 0.97
     - 1.17
   * - 28.800
     - 28.8, 72, 115.2
     - 1.16
     - 1.38
     - 7.2, 50.4, 93.6, 136.8
     - 0.96
     - 1.14
   * - 32.400
     - 32.4, 75.6, 118.8
     - 1.03
     - 1.23
     - 10.8, 54, 97.2, 140.4
     - 0.94
     - 1.12
   * - 32.949
     - 
     - 
     - 
     - 11.349, 54.549, 97.749, 140.949
     - 0.93
     - 1.11
   * - 32.959
     - 
     - 
     - 
     - 11.359, 54.559, 97.759
     - **2.40**
     - **2.87**
   * - 36.000
     - 36, 79.2, 122.4
     - 1.06
     - 1.27
     - 14.4, 57.6, 100.8
     - 2.11
     - 2.53
   * - 39.600
     - 39.6, 82.8, 126
     - 1.15
     - 1.38
     - 18, 61.2, 104.4
     - 1.83
     - 2.20

Release 2.2's straps span 138.798 um, so a rail always has three or four rows.
Each rail is worst just past the top end of its straps (phase 11.359 um for VDD, 32.959 um for VSS), where the fourth row has left and the upper row stands 43.2 um below the straps' top, and the drop there is 2.92% on VDD and 2.87% on VSS at 1,200 MHz, 2.43% and 2.40% at 1,000 MHz, at the band's top over the lane array.
It stays under 3% at every phase, so release 2.2, which is frozen, needs no placement rule; its margin is small.
Its committed feed points (VDD rows at 25.0, 68.2 and 111.4 um, VSS at 46.6, 89.8 and 133.0 um) leave out the VSS row at 3.4 um, which crosses its straps; the sweep counts it.

Not run
=======

- The drop between the strap ends and 0.01 um past them was judged at the phases listed; the supremum of the two-row window is approached, not reached, by a sweep of points.
- The chip's own drop above M7 and any resistance of the M8 straps are outside the block and not modelled (ideal supplies at the points).
