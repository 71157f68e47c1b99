==================================
Run 30: release run of release 2.4
==================================

Commit ``e55e4a6`` was cloned into a new folder with ``build/`` pointing at an empty folder, and a plain ``make signoff`` was run on eight cores.
It rebuilt release 2.2's layout, ran every own check of the project on it and both base configurations, made release 2.3's change by metal only, ran every own check again on the changed database and both ECO configurations, and then ran the timed gate-level runs of both netlists eight at a time:

.. code-block:: text

   SIGNOFF PASS guahayona_ce: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS guahayona_ce-eco: 31 passed; not applicable: antenna, rebuilt, levels
   SIGNOFF PASS guahayona_ce_1200-eco: 31 passed; not applicable: antenna, rebuilt, levels
   24 runs, 0 failed or without a verdict
   27 runs, 0 failed or without a verdict
   exit 0 after 7932 s

The two run counts are the timed runs of release 2.2's netlist and of release 2.3's, the latter with the three negative runs, each of which failed for its named reason (run records 27 and 28).
The four bad-input checks of the timed runs failed as they must: the log check on a passing FF run judged against the SS delay file, the negative check on that passing run, the capture compare on a dump with one bit flipped, and the port figures on constraints with an unknown command.
``make views gds`` and ``make VARIANT=base views gds`` then added the delay files of SS, TT and FF to both hand-off sets; the LEF files of the two releases are equal.

Time
====

The whole command took 2 h 12 min 12 s.
Sign-off of both layouts with every own check took 70 minutes, 13 more than in run record 25, because the CI command ran beside it for its first 9 minutes and two timed power runs (run record 29) shared the machine throughout.
The timed runs took 62 minutes, 2 more than the 60 minutes of the budget, for a cause in the make rules: make started every SS run first, because it wrote the SS delay file first and a run waits for its corner's file, so the four ``interface`` runs at TT and FF, the longest of the list, began 39 minutes late.
Commit ``8996a0b`` writes every delay file before any run starts, and ``ae53c19`` gives each release four job slots of its own, because with one shared set of eight the release that asked first took seven of them and the other's long runs again started late. With both, ``make -j 2 timed-releases`` alone in the main build of ``ae53c19``, on the same databases and with one other simulation beside it, ran the same 51 runs in 59 min 19 s, every run with the verdict it must have: within the budget, by less than a minute.

Hand-off views on sign-off's extraction
=======================================

Release 2.4's hand-off SPEF is OpenROAD's extraction of the final DEF, the extraction that sign-off makes, and the timing views, the hand-off SDC, the row timing and the delay files read it (the router's own extraction before).
The views agree with flat timing within 0.45 ps in both modes at every corner on both layouts, the hand-off SDC within 0.001 ps of the sign-off constraints, and the row of four instances times as follows at 833 ps on release 2.3's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3's views (run record 25)
     - Release 2.4's views
   * - Boundary setup slack at SS
     - 293.8 ps
     - 301.1 ps
   * - Boundary hold slack at FF, and the row's skew allowance
     - 88.7 ps
     - 85.6 ps
   * - Our side of the worst chain path at SS
     - 311.0 ps
     - 308.1 ps

Every side stays within the 350 ps share, and the row tolerates 85.6 ps of skew between neighbors at either grade.
