=====================================================
Run 26: rate of the timed runs and the fitted list
=====================================================

Release 2.4 simulates the routed netlists of releases 2.2 and 2.3 with their delay files at SS, TT and FF (specification, Release 2.4).
The rate of a four-state, annotated run of a 45,000-cell netlist was unknown, so one received channel at SS was timed first and the run list was fitted to the budget of 60 minutes on eight cores from it.
Every run here was made in the main build with the scripts of commits ``9549f4f`` and ``b7b36ef``, on the final databases that make built there for run record 24, the same layouts that run records 25 and 30 rebuilt.

Rate
====

The first runs were release 2.3's ``workload`` and ``interface`` at SS at 833 ps, each on one core with the machine otherwise nearly idle:

.. code-block:: text

   run summary: 55942 cycles, 4608 taps, 36 replies, 10951 upstream words, 990 cfg words in
   BENCH PASS
   wall 555 s
   run summary: 220769 cycles, 14016 taps, 4911 replies, 0 upstream words, 4404 cfg words in
   BENCH PASS
   wall 1272 s

The workload moves two received channels through all 96 lanes, so it is the slowest: 101 cycles a second, or 267 s for one received channel of 26,880 cycles.
The ``interface`` run, mostly register traffic between its model cases, ran at 174 cycles a second.
A run takes one core and about 0.6 GB; a run with four simulator threads took as long as one with a single thread.

The whole list on both netlists was then run six and seven at a time (wall time of each run, in seconds):

.. list-table::
   :header-rows: 1

   * - Test
     - Cycles, release 2.2 / 2.3
     - SS 1,000 ps
     - SS 833 ps
     - TT 833 ps
     - FF 833 ps
   * - ``interface``
     - 186,520 / 220,769
     - 1,204 / 1,258
     - 1,241 / 1,420
     - 1,130 / (run again)
     - 1,182 / 1,332
   * - ``backpressure``
     - 121,855 / 121,855
     - 667 / 680
     - 673 / 718
     - 632 / 604
     - 641 / 656
   * - ``meet``
     - 35,441 / 59,284
     - 300 / 380
     - 327 / 383
     - 288 / 322
     - 279 / 359
   * - ``reset``
     - 43,143 / 52,743
     - 327 / 377
     - 347 / 396
     - 320 / 317
     - 316 / 386
   * - ``workload``
     - 55,942 / 55,942
     - 548 / 550
     - 562 / 610
     - 553 / (run again)
     - 546 / 547

Release 2.3's testbench runs longer ``interface``, ``meet`` and ``reset`` tests, because they carry the new bit's cases.
The scan shift runs took 17 s (860 edges of the 100 MHz shift clock), the capture runs 71 to 77 s (3,039 edges) and the four-state runs 2 s (216 edges), at SS and FF on each netlist.
Release 2.3's TT ``interface`` and ``workload`` runs were started twice into the same folder by two make commands at once; both verdicts were thrown away and the runs made again alone, and they passed (run record 27 has the release run's figures).

Fitted list
===========

Every test at every corner on both netlists comes to about 425 minutes of one core, 53 minutes on eight cores before the scan, four-state and negative runs, so the list was cut where the plan allows it: the sustained workload stays at SS and TT at 833 ps, and its runs at SS at 1,000 ps and at FF are made by ``make timed-extra`` outside sign-off.
All four of those runs passed here (release 2.2: 548 s and 546 s; release 2.3: 550 s and 547 s).
The list in ``make signoff`` is then 36 functional runs, 12 scan, capture and four-state runs and 3 negative runs; in the release run they took 410 minutes of one core besides the negative runs (run record 27), 51 minutes on eight cores if packed without a gap.
The power under delays needs the workload at TT with its switching activity written, which slows the run several times, so it is made by ``make timed-power`` apart from sign-off (run record 29).

Nothing in this record judges the design; the verdicts are those of run records 27 and 30.
