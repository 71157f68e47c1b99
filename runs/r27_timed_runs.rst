=================================================
Run 27: timed runs of releases 2.2 and 2.3
=================================================

Both routed netlists ran with their delay files at every corner behind the timed harness, in four states with every timing check on, as ``make signoff`` makes them after sign-off (specification, Release 2.4).
The figures are those of the release run of commit ``e55e4a6`` (run record 30), from a clean checkout with an empty build folder.

How a run is judged
===================

``tools/check_timed_run.py`` reads each run's log, its delay file and its timing-check report; the simulator's own annotation and timing-check lines of one run a corner are kept in ``tools/log_excerpts/timed_runs_release_2_4.txt``.
On release 2.3's ``interface`` run at SS at 833 ps the harness, the testbench and the check wrote:

.. code-block:: text

   timed harness: corner SS, setup run, period 0.833 ns, mean arrival 0.2367 ns
   timed harness: clock arrival at u_res.u_out_stage.out_data[0]$_DFFE_PP_/CLK 0.2312 ns, timer 0.2312 ns
   timed harness: clock arrival at u_cfg.u_out_stage.out_data[2]$_DFFE_PP_/CLK 0.2330 ns, timer 0.2330 ns
   timed harness: clock arrival at u_core.u_sample_in.in_data[0]$_DFF_P_/CLK 0.2356 ns, timer 0.2356 ns
   timed harness: clock arrival at u_reset.rst_early$_DFF_P_/CLK 0.2365 ns, timer 0.2365 ns
   run summary: 220769 cycles, 14016 taps, 4911 replies, 0 upstream words, 4404 cfg words in
   BENCH PASS
   timed harness: 220769 rising edges of clk in 183901.0 ns
   timed harness: 0 errors
   timed run: PASS (max field; 45447 cells, 472947 IOPATH, 132898 INTERCONNECT, 412816 timing checks annotated
     as in the file; 480 empty fields, all the file's own; clock arrivals within 0.0 ps of the timer;
     0 timing-check violations after the first edge, 1439 against it)

T1's rule: the run names its field (``Max`` at SS, ``Typ`` at TT, ``Min`` at FF), every one of the file's 45,447 cell entries is matched with no cell type mismatch, every IOPATH (472,947 at SS and TT, 473,641 at FF), INTERCONNECT (132,898, the wires into the output ports included) and timing check entry (412,816) is applied, no entry is skipped or unparsed, the 10 SRAM macros are timed at their pins, and the 480 empty fields that the simulator met are the 480 that the file itself leaves empty (the rising field of the clock gates' falling-only arc).
With the typical field left empty, as the open timer writes it unless asked, the TT run would have met some 1.2 million empty fields and failed here.
The eight clock arrivals came within 0.1 ps of the timer's figures without derates in every run.
Negative check limits act as IEEE 1800 section 31.9 gives them, through delayed copies of each cell's data and clock signals. Because one delayed signal serves several checks of a cell, the simulator reports 52,657 checks on release 2.3's netlist at SS as looser than their own limit and 9,595 as infeasible; those checks are judged less strictly in simulation than by the timer, one more reason that slack stays sign-off's.
T3's rule: the netlist and the delay file's cell types are renamed by one script with one rule (LVT and SLVT to their RVT twins), the netlist keeps its top name under the harness, and an unmatched entry fails the run; in every run all 45,447 entries matched, the top cell entry with every wire delay among them.

Runs
====

.. list-table:: Timed runs of the release run (edges of ``clk``, wall time on one core, checks against the first edge)
   :header-rows: 1

   * - Corner, period, field
     - Run
     - Release 2.2
     - Release 2.3
   * - SS, 1,000 ps, max
     - ``interface``
     - pass: 186,520 edges, 1345 s, 799
     - pass: 220,769 edges, 1443 s, 802
   * - SS, 1,000 ps, max
     - ``backpressure``
     - pass: 121,855 edges, 717 s, 799
     - pass: 121,855 edges, 727 s, 802
   * - SS, 1,000 ps, max
     - ``meet``
     - pass: 35,441 edges, 314 s, 799
     - pass: 59,284 edges, 358 s, 802
   * - SS, 1,000 ps, max
     - ``reset``
     - pass: 43,143 edges, 360 s, 799
     - pass: 52,743 edges, 367 s, 802
   * - SS, 1,000 ps, max
     - ``workload``
     - not in sign-off's list (``make timed-extra``)
     - not in sign-off's list (``make timed-extra``)
   * - SS, 833 ps, max
     - ``interface``
     - pass: 186,520 edges, 1367 s, 1,433
     - pass: 220,769 edges, 1465 s, 1,439
   * - SS, 833 ps, max
     - ``backpressure``
     - pass: 121,855 edges, 726 s, 1,433
     - pass: 121,855 edges, 754 s, 1,439
   * - SS, 833 ps, max
     - ``meet``
     - pass: 35,441 edges, 318 s, 1,433
     - pass: 59,284 edges, 386 s, 1,439
   * - SS, 833 ps, max
     - ``reset``
     - pass: 43,143 edges, 367 s, 1,433
     - pass: 52,743 edges, 405 s, 1,439
   * - SS, 833 ps, max
     - ``workload``
     - pass: 55,942 edges, 604 s, 1,433
     - pass: 55,942 edges, 597 s, 1,439
   * - TT, 833 ps, typ
     - ``interface``
     - pass: 186,520 edges, 1200 s, 105
     - pass: 220,769 edges, 1273 s, 105
   * - TT, 833 ps, typ
     - ``backpressure``
     - pass: 121,855 edges, 690 s, 105
     - pass: 121,855 edges, 680 s, 105
   * - TT, 833 ps, typ
     - ``meet``
     - pass: 35,441 edges, 272 s, 105
     - pass: 59,284 edges, 355 s, 105
   * - TT, 833 ps, typ
     - ``reset``
     - pass: 43,143 edges, 359 s, 105
     - pass: 52,743 edges, 363 s, 105
   * - TT, 833 ps, typ
     - ``workload``
     - pass: 55,942 edges, 553 s, 105
     - pass: 55,942 edges, 571 s, 105
   * - FF, 833 ps, min
     - ``interface``
     - pass: 186,520 edges, 1220 s, 4
     - pass: 220,769 edges, 1308 s, 4
   * - FF, 833 ps, min
     - ``backpressure``
     - pass: 121,855 edges, 671 s, 4
     - pass: 121,855 edges, 678 s, 4
   * - FF, 833 ps, min
     - ``meet``
     - pass: 35,441 edges, 273 s, 4
     - pass: 59,284 edges, 356 s, 4
   * - FF, 833 ps, min
     - ``reset``
     - pass: 43,143 edges, 370 s, 4
     - pass: 52,743 edges, 371 s, 4
   * - FF, 833 ps, min
     - ``workload``
     - not in sign-off's list (``make timed-extra``)
     - not in sign-off's list (``make timed-extra``)
   * - SS, max
     - scan shift, 100 MHz
     - pass: 860 edges, 19 s, 0
     - pass: 860 edges, 22 s, 0
   * - SS, max
     - scan capture, 100 MHz
     - pass: 3,039 edges, 85 s, 0
     - pass: 3,039 edges, 80 s, 0
   * - SS, max
     - four-state after reset, 1,000 ps
     - pass: 216 edges, 2 s, 799
     - pass: 216 edges, 2 s, 802
   * - FF, min
     - scan shift, 100 MHz
     - pass: 860 edges, 19 s, 0
     - pass: 860 edges, 21 s, 0
   * - FF, min
     - scan capture, 100 MHz
     - pass: 3,039 edges, 84 s, 0
     - pass: 3,039 edges, 84 s, 0
   * - FF, min
     - four-state after reset, 1,000 ps
     - pass: 216 edges, 3 s, 0
     - pass: 216 edges, 2 s, 0

The runs took 199 minutes of one core on release 2.2's netlist and 211 on release 2.3's, besides the three negative runs (run record 28).

Every run passed.
The counts after ``pass`` are the timing checks against the netlist's first clock edge, which the pass rule lists and does not judge (specification, Release 2.4, Runs): at SS they are setup and hold checks of the scan flops' SE pins and of clock gates while ``scan_en`` and the enables settle from time zero, between 0.53 and 0.74 ns, and at FF the setup checks of the four feed clock gates.
No run had a violation against any later edge, an unknown compared output, an output change inside its window or an unparsed log line.
The capture runs' dumps equal the zero-delay run's of the same netlist, bit for bit: 38,572 bits in four patterns, 531 of them unknown in both (unreset registers and SRAM read ports).
