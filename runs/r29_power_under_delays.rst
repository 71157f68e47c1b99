==============================
Run 29: power under delays
==============================

Sign-off's power check and ``make power-breakdown`` read the switching activity of a zero-delay run of the workload, so glitches are left out of the 31.7 mW logic figure at 1,200 MHz.
Release 2.4 takes the activity from the timed workload run at TT at 833 ps on release 2.3's netlist instead (specification, Release 2.4, Power under delays), converts it to the power script's format (``scripts/timed_activity.py``) and reads it with the same script and parasitics, against the 34.9 mW goal.

Activity
========

The simulator writes the activity as SAIF, one entry for each net of the netlist and of the ten SRAM macros, with the time spent at 0, 1 and unknown and the toggle count.
The converter gives each cell pin its net's toggle rate and duty, over the whole run from time 0, the window that sign-off's activity counts over too (the block is in reset for the first 16 ns of 46.6 us).
On a 100 ns run it matched all 182,203 connected pins and ports; the 694 pins it leaves to the timer are the spare gates' open outputs, which carry no power.
It fails on a file cut short, an unknown field, a count that is not a number, states that do not add up to the window, a net of the run that the netlist does not have (release 2.3's run against release 2.2's netlist) and a match under 99.9%.

Run time
========

Writing the activity slows a timed run of this netlist in proportion to the simulated time: the four-state run after reset (216 ns) took 62.5 s with it and 1.6 s without.
The workload's 46.6 us therefore take hours instead of the 9 minutes of the plain run, which is why ``make timed-power`` stands apart from ``make signoff``.

Result
======

No figure under delays is given.
The timed workload with its activity written was started at 23:40 on the 25th with the project's runner on the same netlist, TT delay file and harness figures that ``make timed-power`` uses, and had not ended after more than 4 hours of one core. A second run through ``make timed-power`` itself, started at 00:34, was stopped at 03:20 by a command meant for a set of timed runs, whose pattern matched it too.
The logic power at 1,200 MHz under delays, beside sign-off's zero-delay 31.68 mW (clock tree buffers 3.21, clock gates 2.85, register clock pins 8.52, register data 7.26, combinational logic 8.70, hold buffers 0.63 mW), is therefore open, and so is its verdict against the 34.9 mW goal.
A shorter window or another case would not stand in for it (specification, Release 2.4, Power under delays), so none is given.
The 100 ns run that proved the chain of scripts gave 7.7 mW of logic, over a window that is mostly reset and unknown values; it is no estimate of the figure.
