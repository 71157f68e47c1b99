==========================================================
Run 37: the derivative's power under delays, over the goal
==========================================================

Sign-off's 32.47 mW of logic at 1,200 MHz on the derivative's layout comes from a zero-delay run of the workload, so it leaves glitches out.
Release 3.0 asks for no figure under delays, but the same figure for release 2.3's netlist was 34.58 mW against the 34.9 mW goal (run record 31), and the derivative's zero-delay figure stands 0.79 mW higher, so the derivative's power under delays was made once, with the method of the specification's section Release 2.4, Power under delays.

The run
=======

``make VARIANT=compact timed-power`` ran in the build of the release run of ``d1b83f3`` (run record 35), whose derivative netlist, final DEF, delay files and sign-off runs equal those of release 3.0's release run byte for byte (run record 36), with the checkout at ``210a230``: the workload at TT at 833 ps with the TT delay file behind the timed harness, recording the netlist's nets into a value-change file through a pipe to the project's converter, and the same run at zero delay as the method's check.
Its first attempt stopped at the power breakdown: the rule read the 1,200 MHz grade's sign-off run of release 2.2, not of the derivative, and the breakdown's layout check refused it (``power breakdown FAILED: sign-off's run read another layout (45574 cells, 46745 here)``).
Commit ``e23512d`` makes the rule read the sign-off run of the variant it judges (for releases 2.2 and 2.3 the same runs as before), and the analysis and breakdown were made again on the same activity.
It ran beside release 3.0's release run at low priority.

.. code-block:: text

   whole timed part 1: vcd activity: window 0 to 46600102500 ticks of 1 fs, 50341 nets,
                       985415841 value changes, 993127738 toggles, wall 7778 s
   timed run: PASS (typ field; 46618 cells, 474157 IOPATH, 134649 INTERCONNECT,
              412858 timing checks annotated as in the file; ... 0 timing-check violations
              after the first edge, 631 against it)
   whole zero part 1:  vcd activity: window 0 to 46600102500 ticks of 1 fs, 50341 nets,
                       773612135 value changes, 781795545 toggles, wall 1715 s
   power compare: logic 32.44 mW against sign-off's 32.47 mW, -0.12%, within 1%
   power compare: logic 35.54 mW under delays against sign-off's zero-delay 32.47 mW, +9.43% added by delays
   power compare: 35.54 mW MISSES the 34.9 mW goal

The zero-delay check lands within 0.12% of sign-off's figure, so the method holds on this layout, and the timed run passed its own checks.

Result
======

.. list-table:: Logic power at 1,200 MHz at TT on the workload, in mW
   :header-rows: 1

   * - Group
     - Sign-off, zero delay
     - Under delays
     - Added
     - Release 2.3, added (run record 31)
   * - Clock tree buffers
     - 3.71
     - 3.71
     - 0.00
     - 0.00
   * - Clock gates
     - 2.69
     - 2.68
     - 0.00
     - 0.00
   * - Register clock pins
     - 8.52
     - 8.53
     - +0.01
     - +0.01
   * - Register data
     - 7.34
     - 7.61
     - +0.27
     - +0.28
   * - Combinational logic
     - 8.84
     - 11.59
     - +2.75
     - +2.59
   * - Hold, repair and port buffers, leakage
     - 1.38
     - 1.41
     - +0.04
     - +0.02
   * - Logic
     - 32.47
     - 35.54
     - +3.06 (9.4%)
     - +2.90 (9.2%)

By unit, the lane array takes all of it: 21.84 mW at zero delay and 24.91 mW under delays (+3.07 mW), every other unit within 0.02 mW.

The derivative misses the 34.9 mW goal by 0.64 mW under delays.
The cause is in two parts: its zero-delay logic is 0.79 mW over release 2.3's (32.47 against 31.68 mW, the tree and placement of the smaller outline, run record 34), and the lane array's glitches add about as much as on release 2.3 (3.06 against 2.90 mW), so the 0.32 mW that release 2.3 had under the goal does not cover it.
Sign-off's power budget of the derivative (32.5 mW at zero delay) and the goal in its 1,200 MHz configuration are met, since both read the zero-delay run; the miss is of the figure under delays only.
A lower figure needs fewer glitches in the lane array's adders (balanced or registered sums) or less zero-delay power, and either changes the derivative's layout and needs its closure and a release run again; neither was tried.
