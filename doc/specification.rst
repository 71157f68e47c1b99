==========================
Guahayona-CE specification
==========================

Guahayona-CE estimates the 12x12 MIMO channel of a few-mode-fiber link from a training burst.
It captures 1,024 samples on each of the twelve received channels, correlates each received channel with the twelve transmit training sequences at 192 lags, scales the sums and sends the taps out on the result chain.
Four instances sit in a row in the receiver DSP, one per wavelength, and connect by abutment through their configuration and result chains.

The block is one flat ASAP7 macro with one clock, ``clk``, at 1.0 GHz, and from release 2.0 also in a 1,200 MHz grade built on the same layout (section Release 2.0).
It holds about 50,000 cells and ten fakeram_256x128 SRAMs.
The top module and the sign-off level are both ``guahayona_ce``.
Ports, registers, packet formats and the outcome of colliding requests are given in the Guahayona-CE interface note, and we do not repeat them here.

Data flow
=========

A burst arrives on the south bus as one sample of all twelve channels a cycle.
The sample input registers the bus, gathers four samples of two channels into a 128-bit word and writes that pair's capture SRAM once in four valid samples.
Once the capture is complete, the sequencer runs the estimate as a series of passes.
A pass covers one received channel, one transmit channel and one block of 96 lags.

During a pass the feed reads the active capture SRAM once in four cycles and hands one sample a cycle to the head of the shift line at lane 0.
The sequencer issues one lane command a cycle, carrying the training symbol and the shift, accumulate, first and drain bits.
The command reaches the lanes through a registered distribution of equal depth, so all lanes see the same symbol in the same cycle.
At the end of a pass the sums shift out toward lane 0 into the scaler.
The tap store packs four scaled taps into a word of tap memory, and the drain engine reads the words back in order and passes them to the result chain.

Configuration packets arrive on the 32-bit configuration chain and are addressed by ``strap_id``.
Results and read replies leave on the 64-bit result chain, which also forwards the words of the instances to the west.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Storage
   * - Sample input
     - registers the south bus, gathers four samples of two channels, writes the capture SRAMs
     - 194-bit input register, six 128-bit gather registers
   * - Sequencer
     - loops over received channel, transmit channel and lag block, issues one command a cycle, holds the shadow registers and the tap credits
     - counters and state
   * - Feed
     - reads the active capture SRAM, keeps the active channel's half, supplies one sample a cycle
     - two 64-bit buffers
   * - Command distribution
     - root register, two mid registers, eight group registers and a command register in every lane, equal depth to all lanes
     - about 8 bits a stage
   * - Lane array
     - 96 lanes in eight groups of 12, one lag each
     - 62 flops a lane
   * - Scaler
     - adds the rounding constant, shifts right by 0 to 15, saturates to 16-bit I and Q
     - three stages
   * - Tap store
     - packs four taps into a word and writes tap memory
     - one gather register
   * - Drain engine
     - reads tap words in write order and forms result words
     - small output buffer, metadata queue
   * - Configuration chain
     - in-stage, header parse, register and training accesses, center register, out-stage
     - skid buffers, register file
   * - Result chain
     - in-stage, weighted round-robin with local words, center register, out-stage
     - skid buffers, local queue

The SRAMs are instantiated through one wrapper module and the clock gates through another.
``LANES`` is a package parameter set to 96.

Lane arithmetic
===============

A training symbol is a + jb with a and b each +1 or -1.
Multiplying a received sample rI + jrQ by its conjugate needs no multiplier, because the product is a pair of signed sums:

- I accumulates a*rI + b*rQ.
- Q accumulates a*rQ - b*rI.

Each lane therefore selects the sign of its two sample bytes and adds them to its accumulators.
Up to release 2.0 the sign selection sat in a carry-save stage ahead of the carry-propagate add.
From release 2.1 each term is taken in offset binary, as an 8-bit value that is never negative, and the bias that this adds to every sum is taken out in the scaler (section Release 2.1, Offset-binary lane terms).
No logic follows the accumulator register.
On the first accumulate cycle of a pass the lane loads the product instead of adding, so the accumulators need no reset.

From release 2.0 the carry-propagate add is split at bit 10 (``SPLIT``), with a pending carry (section Release 2.0, Lane loop):

- The lower 10 bits add the carry-save pair and the +1 of the negation (from release 2.1, the sum's lower bits and the two 8-bit offset-binary addends).
  Their carry out goes into a one-bit pending-carry register for I and one for Q, not into the upper bits.
- The upper 10 bits add the carry-save pair and the pending carry of the cycle before (from release 2.1, the pending carry alone).
- A lane's sum is therefore its 20-bit register plus its pending carry times 2^10, modulo 2^20.
  The true sum fits 20 bits signed, so that value is exact.
- The first accumulate cycle drops the pending carry together with the sum.
- The drain moves each pending carry with its sum, and the scaler's capture stage adds the carry of the sum that leaves lane 0 (section Pass schedule).

The sample bytes lie between -128 and 127, so one term lies between -256 and 256.
Over 1,024 terms a sum lies between -262,144 and 262,144.
The upper bound is 2^18, one more than a 19-bit signed register holds, so we use 20 bits, which hold the sum with no rounding or saturation.

The scaler adds the rounding constant 2^(s-1) before the arithmetic shift by s.
From release 2.0 the constant is decoded from the shift setting into a register, one cycle after the setting, and the rounding add reads that register.
The largest result is 262,144 + 16,384 = 278,528, under the 20-bit limit of 524,287, so the add fits the width of the sums and cannot overflow 21 bits either.
The rounding rule and the saturation are defined in the interface note (Estimate), and the scaler must match the reference model bit for bit.

Pass schedule
=============

A pass is 96 priming cycles followed by 1,024 accumulation cycles, 1,120 cycles in all.
Lane l of lag block b holds lag k = 96b + 95 - l.
The shift line runs from the head through lane 0 to lane 95, and the drain chain runs the other way, from lane 95 through lane 0 into the scaler.
The head of the line and the tail of the drain chain are therefore both at lane 0.

- Priming cycle i shifts in sample (96b + i) mod 1,024.
  In the same cycles the previous pass's sums shift out toward lane 0, one lane a cycle, each with its pending carry.
  The drain needs no extra flops, because the accumulators are idle while the line fills.
  The scaler's capture stage, which took the sum from lane 0 unchanged before release 2.0, adds the pending carry into the upper 10 bits, so a pass and the scaler keep their cycle counts.
- Accumulation cycle n uses the line as it stands, with lane l holding sample (n + 96b + 95 - l) mod 1,024, and then shifts in the next sample.
  Cycle 0 loads the product and the other cycles add.

A pass thus reads 1,120 consecutive samples from sample 96b, which are 280 whole capture words from word 24b.
Taps leave a pass in descending lag order, from 96b + 95 down to 96b.
The first pass of an estimate issues no drain command, so it sends no tap.
Passes run back to back, also across received channels.

A stall is a cycle in which the sequencer issues a command with no shift, accumulate or drain bit.
It travels down the command pipeline like any other command, so the lanes have no separate stall input.

Cycle counts
------------

With ``res_out_ready`` always high the sequencer does not stall.
A received channel then takes 12 x 2 x 1,120 = 26,880 cycles, which the testbench measures as ``rx_channel_cycles``.
A full estimate of twelve received channels takes 12 x 26,880 = 322,560 cycles of passes.
The final drain adds 96 cycles, 322,656 in all, and the last tap then passes the command distribution (4 cycles), the scaler (3) and the tap gather (1) into tap memory.

Lane count
----------

The lane count sets the size more than any other choice, and 64 to 192 lanes are acceptable.
Only the divisors of 192 in that range are used.
Any other count leaves a lag block partly empty, and it is both larger and slower than the divisor below it.

.. list-table:: Cycles per received channel
   :header-rows: 1

   * - LANES
     - Lag blocks
     - Cycles
   * - 64
     - 3
     - 12 x 3 x 1,088 = 39,168
   * - 96
     - 2
     - 12 x 2 x 1,120 = 26,880
   * - 128
     - 2
     - 12 x 2 x 1,152 = 27,648
   * - 192
     - 1
     - 12 x 1 x 1,216 = 14,592

After the first synthesis the lane count stays at the one of 64, 96 or 192 nearest the planned 50,000 cells.
If the count is still off, the planned size is corrected, and no logic is added or removed to reach it.

Memories
========

The ten SRAMs are single-port, 256 words of 128 bits, with read data valid in the cycle after the access.

Capture memory
  SRAM k holds channel 2k in bits 63:0 and channel 2k+1 in bits 127:64.
  Word a holds samples 4a to 4a+3, with sample 4a+m at bits 16m+15:16m of its channel's half.
  All 256 words are used.

Training memory
  Transmit channel t occupies words 16t to 16t+15, 64 symbols a word, as laid out in the interface note (Training memory).
  Words 0 to 191 are used.
  The estimate reads one word every 64 cycles into a double buffer, which leaves most cycles free for configuration reads.

Tap memory
  The three tap SRAMs form one circular buffer of 576 words, each word holding four taps.
  Word pointer p selects SRAM p / 192 (integer division) at address p mod 192, and words 192 to 255 are unused.
  Tap m of a word, counted in drain order, is at bits 32m+31:32m, with I in the upper half.
  At full size a received channel writes 576 words, so the pointer returns to 0 at each received channel and SRAM j holds transmit channels 4j to 4j+3.
  With a smaller ``MODE`` the words simply continue around the buffer.

The capture SRAMs are written only during capture and read only by the estimate.
A new capture may start once the sequencer has issued the last accumulate command, by which time the feed has read its last word, so the two do not meet on one SRAM.
A tap SRAM is written at most once in four cycles, and a write takes the cycle when a drain read falls on the same SRAM.

Estimate start
==============

An estimate starts when its capture is complete and the previous estimate's last tap has been written to tap memory.
At that cycle ``SHIFT`` and ``MODE`` are copied to shadow registers, and the estimate uses the copies throughout.

Capture complete alone is not enough when the result chain is held.
With ``res_out_ready`` low the tap memory fills, the credit interlock stalls the previous estimate's final drain, and that drain can last any number of cycles.
Had the next estimate started at capture complete, the shadow copy would have changed ``SHIFT`` under the previous estimate's last taps while they still waited for the scaler.
Capture start is too early for the same reason.

Taps of two estimates can be in tap memory at once.
The drain engine takes each estimate's burst number and ``MODE`` from a two-entry queue that is filled at estimate start, and an entry is freed when the result chain takes that estimate's last tap.
With ``MODE`` at 0x00 an estimate is only 48 words, so a held result chain could leave up to 12 estimates in the 576 words.
Rather than size the queue for that, an estimate also waits for a free queue entry.
This third condition shows only when two earlier estimates still have taps waiting, so it never slows a full-size estimate, whose 576 words fill tap memory by themselves.

Overwrite interlock
===================

The sequencer keeps a count of tap words that have been issued and not yet read out of tap memory, against 576 credits.
Before it issues a drain command whose tap starts a new tap word (one drain tap in four), it checks that fewer than 576 words are outstanding, and it stalls otherwise.
A word is counted at issue, so words in the command, scaler and gather pipeline are covered, and released when the drain engine reads it.
Each pass ends on a word boundary, because 96 taps make 24 words.

With the result chain always ready the drain engine empties tap memory far faster than the 24 words a pass that are written, and the interlock does not stall.
When the chain is held, taps back up into tap memory, the sequencer stalls and no tap is lost or reordered.

Reset
=====

``rst_n`` is active low and synchronous, because no ASAP7 scan flop has an asynchronous reset.
It is registered twice at the pin, and the second register drives the internal reset to control state only.
Internal reset clears the register file, the counters, the burst number, the valid bits in the chains and pipelines, the packet parser, the capture control, the sequencer, the tap pointers and the credit count.
Samples, sums, gather registers and word buffers carry no reset, and the SRAMs keep their contents.
The out-stage of the configuration chain carries the first flag with the data word, so from release 1.1 ``cfg_out_first`` is the flag ANDed with ``cfg_out_valid`` (Release 1.1, below).
What this means at the ports is given in the interface note (Reset).

The minimum reset is 16 cycles of ``rst_n`` low.
The pipelines that it must clear have these depths:

- reset pipeline, 2 cycles
- command distribution, 4 cycles
- scaler, 3 cycles
- tap gather, 1 cycle

The valid and command bits of these stages are reset directly, so one cycle of internal reset clears all of them.
The lane command registers alone carry no reset, and they take the group registers' cleared value one cycle later.
Even if every stage had to be flushed by idle commands, 2 + 4 + 3 + 1 = 10 cycles would do, so 16 cycles leaves a margin of 6.
The testbench applies resets of 16 cycles.

Modes and clocks
================

There is one clock domain and no clock crosses the block.

- ``func`` times ``clk`` at 1.0 GHz (0.833 ns in the 1,200 MHz grade) with ``scan_en`` held 0, for setup at SS (0.63 V, 100 C) and for hold at SS and FF (0.77 V, 0 C).
- ``shift`` times the same port at 100 MHz with ``scan_en`` left free, at the same corners.

Both modes use 30 ps of setup and 10 ps of hold uncertainty, with 5% early and late derates on cells and nets.
The SRAMs have only a typical view, so they take 10% instead.
Leaving ``scan_en`` free in ``shift`` times both the shift and the slow capture cycle in that mode.

Port budgets
============

Budgets count from the mean clock arrival at the registers.
Data inputs are driven by BUFx4_ASAP7_75t_R, ``clk`` by BUFx8_ASAP7_75t_R, and outputs drive 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func``
     - ``shift``
   * - ``cfg_*``, ``res_*``
     - 350 ps in and out
     - 3 ns
   * - ``smp_*``, ``rst_n``
     - 500 ps in
     - 3 ns
   * - ``scan_*``
     - 500 ps in and out
     - 3 ns
   * - ``strap_id``
     - set_max_delay 1 ns, hold false path
     - set_max_delay 1 ns, hold false path

``strap_id`` is tied off at the chip level and changes, if at all, only while the block is in reset.
Its paths therefore get a bound of 1 ns instead of a single-cycle check, and no hold check.

Chain timing across the abutment
--------------------------------

An out-stage of one instance and the in-stage of its east neighbor form one path of one period, 1,000 ps (833 ps in the 1,200 MHz grade).
Each side is allowed 350 ps of it, our out-stage's clock-to-pin time on one side and the neighbor's pin-to-in-stage time with setup on the other.
That leaves 300 ps (133 ps) for the wire across the abutment, the clock skew between the two instances and the uncertainty.

Note that the 350 ps input and output delays are the neighbor's share, so the SDC alone would let our side grow to about 620 ps at 1,000 MHz.
We hold our own side to 350 ps as well, with the in-stages and out-stages placed at the edge, and read it from the timing models at each corner (``make row-timing``).
Repair in the flow times the chain ports against an outside delay of the period less 350 ps less the 30 ps setup uncertainty, which leaves our side 350 ps, while sign-off reads the 350 ps budgets of the table above.
That outside delay is 620 ps at 1,000 MHz and 453 ps at 1,200 MHz, the period at which the layout is built (section Release 2.0).

Each chain has three registers from port to port, so a word passes an instance in 3 cycles when the path ahead is free (``cfg_pass_cycles`` and ``res_pass_cycles``).
Because insertion is capped at 350 ps and skew held within 80 ps, the paths between instances close with the clock latency that the block's timing model reports.

Floorplan
=========

Size
----

The outline is a 2:1 rectangle, long east to west, sized for 54% utilization at the first synthesis.

.. list-table::
   :header-rows: 1

   * - Item
     - Area
   * - Standard cells (estimate, 50,000 cells)
     - 6,500 um2
   * - SRAMs, 10 x 16.72 um x 84 um (abstract)
     - 14,045 um2
   * - Sum
     - 20,545 um2
   * - Core at 54%
     - 38,046 um2
   * - Core at 2:1
     - 276 um x 138 um

The outline was frozen with the RTL at commit 6c69861 and no longer follows the netlist.
It is derived once, from the frozen netlist, as follows:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells and SRAMs of the frozen netlist
     - 20,869.6 um2 (6,824.6 um2 of 47,219 cells, 14,045.0 um2 of SRAMs)
   * - Core box at 54%
     - 38,647.4 um2
   * - Core box at 2:1
     - 278.019 um x 139.010 um
   * - Die, with a 2 um margin on each side
     - 282.019 um x 143.010 um = 40,331.5 um2, from (0, 0)
   * - Core, corner snapped to the 0.054 um x 0.270 um placement grid
     - (2.052, 2.160) to (279.990, 140.940), 277.938 um x 138.780 um = 38,572.2 um2

The flow sets the die and core boxes of the last two rows (``DIE_AREA`` and ``CORE_AREA``), and the floorplan check holds the floorplan, the placed layout and the final layout to them.
The die area is a goal of the sign-off limits, between 40,331 and 40,332 um2.

SRAM row
--------

The ten SRAMs stand in one row along the south edge, unrotated, in R0 or MY so that their M4 pin faces meet in pairs.
From west to east the pairs are:

- [cap0|cap1]
- [cap2|cap3]
- [train|tap0]
- [tap1|tap2]
- [cap4|cap5]

Each pair shares a channel of about 12 um between its pin faces for the wrapper logic, and pairs stand at least 2 um apart.
A pair is 2 x 16.72 + 12 = 45.4 um wide, so the row takes 227 um plus the gaps, inside the 276 um core.
The row is 84 um high, which leaves about 50 um above it for the lanes and the control.
Halos and soft blockages keep logic out of the first microns at each pin face and out of the gaps between pairs.

Taps
----

After the halos a channel row is only about 8 um long.
The stock tap insertion leaves rows under 14 um beside a macro without a tap, which breaks the 30 um tap rule for the wrapper flops.
The floorplan script places a tap in each channel row segment.

Control and lanes
-----------------

The control cluster stands above the training and tap pairs at the center of the block.
It holds the sequencer, the feed, the command root, the scaler, the tap store, the drain engine, the register file and the result arbiter.

The plan had the lane array fill the north band as a loop of four arms of 24 lanes around the control cluster, with lanes 0 to 23 running east from the center in the lower half of the band, 24 to 47 returning west above them, 48 to 71 continuing west and 72 to 95 returning east below them to the center, and the eight group registers at their groups' centroids.
As built, the lanes are left to the global placer, which forms the same loop mirrored east to west (run record 06).
Lanes 0 to 23 run west from the center in the lower half of the band, 24 to 71 run east along its top, and 72 to 95 return west below them to lane 95, about 37 um from lane 0.
The loop encloses the group and mid registers, not the control cluster, whose sequencer and register file stand between lane 0 and lane 95 and whose feed, training reads, tap store and drain engine fill the SRAM channels below.
The group registers sit at the loop's inner edge, 9 to 51 um from their groups' centroids, and the farthest lane is about 170 um from the command root.
The command paths have over 500 ps of slack at SS at every stage, so neither figure binds.

The flow keeps the plan's arrangement as an option (``LANE_ARRANGEMENT = arms``), which holds each lane group and the flat cells that feed only its registers to its half of an arm by an inclusive region, and moves the group registers to their lanes' centroids.
It lengthened the routed wire and cost setup slack inside the lanes, so the placer's arrangement is kept (run record 06).

The chain in-stages are held to a 10 um strip at the west edge beside their pins, and the out-stages to one at the east edge, each with the flat cells that feed only its registers.
Left to the placer, the stages stood near the center and our side of the chain paths reached 428 ps (Chain timing across the abutment).

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - South
     - ``clk`` and ``rst_n`` at the west end, ``smp_*`` under the capture pairs
     - 196
     - M5
   * - West
     - ``cfg_in_*``, ``res_in_*``
     - 101
     - M4 and M6
   * - East
     - ``cfg_out_*``, ``res_out_*``, at the west pins' offsets and layers
     - 101
     - M4 and M6
   * - North
     - ``strap_id``, ``scan_*``
     - 37
     - M5

The data pins of channels 4k to 4k+3 stand under the channel of the capture pair that stores them, so each pair takes 64 pins in its 12 um mouth, about one pin every fourth M5 track.
The sample input registers stand in the channel mouths.
West and east pins match in offset and layer, so abutted instances connect without routing.

Clock tree
==========

The ``clk`` pin is at the southwest corner, and the farthest flops are at the northeast corner, about 400 um away.
The tree must reach all flops and SRAM clock pins within 350 ps of insertion at SS, with skew within 80 ps.

.. list-table:: Insertion budget at SS
   :header-rows: 1

   * - Level
     - Plan
   * - Trunk of SLVT buffers on M7 and M6, pin to the central root (about 210 um)
     - 120 ps
   * - H-tree of four levels of placed buffers
     - 100 ps
   * - Leaf clusters and one level of clock gates
     - 100 ps
   * - Total, nominal
     - 320 ps
   * - Total with the 5% late derate
     - 336 ps

Insertion is measured with the derates on, so the 320 ps plan leaves 14 ps under the 350 ps cap.

As built, the H-tree level is the tree builder's own tree below the root, bounded to 30 ps of skew, in SLVT buffers.
A placed H-tree gave 141 ps of skew, because the south 60% of the core is SRAM and the lower leaves carried very uneven loads (run record 03).
The trunk reaches the root in about 110 ps at SS, and the worst insertion on the routed block is about 280 ps, with about 50 ps of skew when the SRAMs, which are clocked one buffer early, are counted.

- Each lane's sample and sums sit behind lane clock gates, one for the sample and one for the accumulators, so the 192 gated branches are alike and balance by construction.
  The six lane command registers of each lane run on the free clock.
- The SRAM clock pins hang on the register tree, not on a separate macro tree.
  Each SRAM gets a buffer of its own, a twin of the nearest free-running leaf buffer, driven from the net one level above that leaf, so the SRAM is clocked one buffer ahead of the registers beside it.
  Every SRAM input needs 50 ps of hold (estimate), and the write and address paths have over 200 ps of setup slack, so the early clock halves the hold buffers in front of the SRAMs (run record 07).
- The registers on port paths are the chain in-stages and out-stages, the sample input registers and the reset pipeline.
  They are ungated while most lane flops are gated, so they are balanced on purpose to within 30 ps of the mean arrival at each corner.
- Trunk wires use a non-default rule of minimum width and double spacing.
  Double-width wires are illegal on M6 and M7 in this kit (the deck's M6.W.3 and M7.W.3), and a wider wire must take a width from the technology LEF's width table.

Our clock tree script measures insertion and skew at each corner, SRAM clock pins included, and reports the port registers against the mean.
SLVT is kept to the tree and the paths that need it, and a script counts it against the limit of 28% of cells.

Power grid
==========

The block has VDD and VSS only.

- M1 and M2 carry the standard-cell rails.
- M5 and M6 carry straps, and M5 also runs over the SRAMs to meet their M4 power stripes.
- M7 straps are the block's supply pins.
- M8 and M9 belong to the chip, whose straps cross our M7 straps.

The static drop must stay within 3% of the supply on each rail.
The analysis adds 1.5 mW for each SRAM, taken as accessed every cycle, which is 15 mW for the ten (estimate).
The logic power comes from the activity of the sustained testbench run.
The grid is fed at the points where the chip's M8 straps cross our M7 straps.
We take the chip's M8 straps at a 43.2 um pitch (four M7 pitches), VDD and VSS alternating, so each rail is fed at 3 rows of 26 points.
The chip's drop above M7 adds to ours, and the 3% is the block's share.

Scan
====

The plan gave 16 scan chains of about 470 flops each, about 7,500 flops in all.
The built design has 9,579 flops (9,516 in release 2.0 and 9,309 before it), and release 2.2 adds 64 spare flops, so the chains hold 602 or 603 flops each (598 or 599 in release 2.1).
The lanes hold 96 x 64 = 6,144 of them (the 16-bit sample, two 20-bit sums, from release 2.0 two pending carries, and the six-bit lane command register), and the control and the chains hold the rest.

- Flops are swapped to SDFH by a database script after the floorplan.
- The chains are stitched by location after the first global placement.
- After the clock tree, each chain keeps its flops but visits the flops of one clock net in a row, so that only about 550 of the 9,293 hops cross between leaves of the tree.
  Stitched by location alone, 5,660 hops crossed, and each carried the skew between two leaves into a hold check with no logic in it.
- SDFH has only a QN output, so the chains invert through QN.
- One clock and one edge need no lockup latches.
- Clock gates take ``scan_en`` on their test enable, and ``scan_en`` gets a buffer tree.

A scan shift simulation flushes all 16 chains, and a four-state simulation shows that no control output is unknown after reset.
The control outputs are ``cfg_in_ready``, ``res_in_ready``, ``cfg_out_valid``, ``res_out_valid`` and, from release 1.1, ``cfg_out_first``.
They are low during internal reset and known in every cycle after it.
The data outputs are judged only while their valid is high, and ``scan_out`` only in shift.

Key paths at SS
===============

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Path
     - Plan
   * - Lane accumulate loop (sign select, three-input 20-bit add, load and drain select; from release 2.0 split at bit 10, from release 2.1 a three-input 10-bit add and a 10-bit increment)
     - one cycle, under 600 ps, about 425 ps estimated
   * - Command root to group register
     - one cycle, about 140 um
   * - Group register to the lane command registers of its twelve lanes
     - one cycle, 72 loads, about 70 um
   * - Lane command register to the lane's sums and clock gates
     - inside the accumulate loop, local to the lane
   * - Capture SRAM read to channel register (218 ps typical, estimate, timed with a 10% derate)
     - one cycle, flop beside the pin face
   * - Sample pin to input register, chain pin to in-stage
     - inside the port budget, flop at the edge
   * - In-stage to center register to out-stage
     - one cycle a hop, two hops of about 140 um

Synthesis must keep the eight group registers, the two mid registers and the lane command registers as separate flops, or it merges them.
The plan fed the group register straight into the lane adder, and the first placement missed by 17 ps on that path, with about 450 ps spent in the buffer tree to the twelve lanes.
The lane command register puts the wire and the adder in separate cycles (run record 02).

Release 1.1
===========

In release 1.0 ``cfg_out_first`` came straight from the flag bit of the out-stage's data register, which has no reset.
While ``cfg_out_valid`` was low after reset the flag was unknown, and the east neighbor reads it as ``cfg_in_first``, so a four-state simulation of the row saw X on ``cfg_in_first`` of instances 1 to 3.
Release 1.1 shows the flag only with valid:

.. code-block:: systemverilog

   assign out_first = out_word_first & out_valid;

This is the smallest change that gives the rule, for these reasons:

- It is one two-input gate on the port side of the out-stage, in ``ce_cfg_chain`` alone.
- It changes no register, so every register of release 1.0 keeps its next-state function and its name, and equivalence pairs them as before.
- A reset on the flag bit instead would need a new parameter or port on the skid buffer that all four chain stages share, a new load on the internal reset net and a new next-state function for a register.
  It would also still show the flag of the last word while valid is low, a weaker rule for the neighbor.
- ``valid`` is already a register output at the same edge, so the gate adds one gate delay to the ``cfg_out_first`` port path and nothing to any other path.

No other control output has the gap: both readies and both valids are flags of the skid buffers, which reset clears, and the result chain carries no first flag.

Release 1.1 was made as an ECO on the routed database of release 1.0, so that the RTL, scripts and constraints of release 1.0 still rebuilt that database.
The RTL and testbench change was a patch, which make applied to a copy of the checkout; from release 2.0 it stands in the RTL, the testbench and the four-state run, and the ECO's scripts have left the main line (README, Releases).
The layout script finds the port buffers of ``cfg_out_first`` and ``cfg_out_valid`` by connection, inserts an ``AND2x2`` between the flag's net and its port buffer with the valid net as the second input, places it in the nearest gap of filler cells that it fills exactly, and routes again only the three nets whose pins changed.
The ECO's layout was the flow variant ``eco`` and had a sign-off configuration of its own.

Release 2.0: the 1,200 MHz grade
================================

Release 2.0 adds a faster grade of the same block for the same row.
One layout serves both grades; it is built at the faster grade's period and judged by both sign-off configurations.

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off configuration
     - ``clk`` in ``func``
   * - 1,000 MHz
     - ``guahayona_ce``, the limits of this specification
     - 1.000 ns
   * - 1,200 MHz
     - ``guahayona_ce_1200``, the same limits with the ``func`` period at 0.833 ns and the SRAMs at 1.8 mW each
     - 0.833 ns

What stays the same in both grades:

- Setup at SS with 5% early and late derates, 30 ps setup and 10 ps hold uncertainty, hold at SS and FF, and ``shift`` at 100 MHz.
- The ports and their behavior, the interface note, the testbench of release 1.1, 26,880 cycles a received channel and 3 cycles of chain pass-through.
- The port budgets of section Port budgets: 350 ps on the chain ports, 500 ps on the sample bus, ``rst_n`` and the scan ports, and the strap bound.
- Insertion at most 350 ps and skew within 80 ps to every flop and SRAM, SLVT at most 28% of cells, static drop within 3% on each rail, signals on M1 to M7 with pins on M4 to M6, and the timing views within 5 ps of flat analysis.
- The die (282.019 x 143.010 um), the core, the pins with their edges, layers, offsets and order, so that the grade's LEF replaces release 1.1's in the row.
- 96 lanes, ten 256x128 SRAMs, and every unit as in release 1.1 except for the two changes below.

Budgets at 0.833 ns
-------------------

- Across the abutment: our side at most 350 ps and the neighbor's at most 350 ps, with 30 ps of setup uncertainty, leave 833 - 350 - 350 - 30 = 103 ps for the skew between two instances and the wire.
  Release 1.1 measured 306 ps on our worst side.
- Sample bus: 833 - 500 - 30 = 303 ps from the pin to the input register, setup included, counted from the mean clock arrival.
- Lane loop: the loop must still close on itself in one cycle, in 833 - 30 = 803 ps less the setup time of the sum register and the clock skew between the lane command register and the lane's gated sum clock.
- Chain-port repair: the flow times the chain ports against 833 - 350 - 30 = 453 ps of outside delay, derived from the period in the flow's constraints, so that repair holds our side to 350 ps without spending buffers on ports that meet it.
- Hold budgets do not depend on the period.
- IR drop: each SRAM is taken at 1.8 mW, the 1.5 mW of section Power grid at 1,000 MHz scaled to 1,200 MHz.

Lane loop
---------

Release 1.1's worst path at 1,000 MHz was lane 66's accumulate loop, +24.5 ps at SS with a hold buffer on the sum register's D pin.
At 0.833 ns with the RTL of release 1.1, synthesized for 833 ps, the first placement met with +40.6 ps, and global route after the clock tree missed by 40.6 ps on lane 73 (run record 12).
The loop at global route, from the lane command register to the sum register, is:

.. list-table::
   :header-rows: 1

   * - Part
     - At SS (ps)
   * - Lane command register, clock to output (SDFHx3, SLVT)
     - 91
   * - Negation fanout (inverter, 18 loads)
     - 30
   * - Sign select, carry-save stage and 20-bit carry-propagate add (17 cells)
     - 664
   * - Drain select
     - 24
   * - Setup of the sum register
     - 26
   * - Gated capture clock earlier than the launch clock, after pessimism removal
     - 11

The carry chain of the add, from bit 0 to bit 19 through ten complex gates and four full adders, takes about 450 ps of the 664.
The command fanout and the drain select are small, and the hold buffer that release 1.1 had on lane 66's D pin is not on this path.
Splitting it at bit 10, with the lower half's carry held in a pending-carry register and added into the upper half in the next cycle, halves that chain and keeps the loop closed in one cycle:

- The loop then holds a 10-bit add and the carry-save stage, and the carry chain is about half as long.
- It costs two flops a lane (the pending carries of I and Q), 192 in all.
  Sums kept in carry-save form over the window would cost 40 flops a lane, 3,840 in all, and double the drain.
- The pending carry moves down the drain with its sum, from lane 95 through lane 0, and around the ring from lane 0 to lane 95 as the sums do.
- It is resolved where the sum leaves lane 0, in the scaler's capture stage, which held no logic before.
  The capture stage is a stage of its own ahead of the rounding add, so the rounding path gets no carry chain, and no cycle is added: a pass stays 1,120 cycles, a received channel 26,880, and the taps reach tap memory in the same cycle as in release 1.1.
  The reset flush is unchanged.
- Resolving the carry inside the lanes, before the drain, would need a cycle a pass (1,121 cycles, 26,904 a channel), which the schedule does not allow.

At global route the split took the loop from -40.6 ps to +28.3 ps (run record 13), and sign-off reads +37.3 ps at 833 ps (run record 14).
Synthesis sizes every path to the clock it is given, so about 70 ps of the gain remained as slack and the rest went into smaller cells.

Lane command fanout, SLVT on the loop's cells and the drain select's hold buffer were read on the same path.
The fanout inverter takes 30 ps, and the whole loop in SLVT would break the 28% cap, so neither is changed in the RTL; the flow's repair and the closing ECO may still size or swap the cells that the paths name.

Rounding constant
-----------------

The control path from the sequencer's shift setting into the scaler's rounding add decodes 2^(s-1) and adds it in one cycle.
The setting is static for a whole estimate: it is copied when an estimate starts, which happens only after the previous estimate's last tap is in tap memory (section Estimate start), and the first tap of the new estimate reaches the scaler at least one pass later.
The constant is therefore decoded into a register from the setting, and the rounding add reads the register.
The register follows the setting one cycle late, which is never seen, because no tap is in the scaler when the setting changes.
This needs no timing exception.

Cells and checks
----------------

The two changes add 207 flops to release 1.1's 9,309 (192 pending carries and the 15-bit constant register, which holds 2^(s-1) up to 2^14), and the scan chains take them.
Every check of the block runs on the one layout, with the 1,000 MHz grade's figures read against this specification's limits and the 1,200 MHz grade's against its own.
The hand-off set holds one GDS, LEF, netlist, SPEF and Liberty view for each corner, and a stand-alone SDC of each mode for each grade.

Release 2.1: power recovery
===========================

Release 2.1 lowers the block's power on release 2.0's outline without changing what the row sees.
The die, the pins with their edges, layers, offsets and order, the function, the interface note, the testbench of release 1.1, 26,880 cycles a received channel and 3 cycles of chain pass-through stay as they are, and both grades keep every target of section Release 2.0.

Logic power is sign-off's ``power_mw`` less ``macro_power_mw``, at TT on the sustained workload.
At 1,200 MHz release 2.0 draws 36.8 mW of it; the plan is 33.1 mW (10% less) and 34.9 mW (5% less) is accepted.
The SRAM macros are reported apart, per macro beside their access duty, and do not count toward that figure.
Cell area stays within release 2.0's 8,130.4 um2.

Where the power goes
--------------------

We measured release 2.0's layout before changing anything (run record 16), with the workload's activity and the typical-corner parasitics of its sign-off run.
At 1,200 MHz the 36.8 mW of logic split as follows.

.. list-table::
   :header-rows: 1

   * - Group
     - mW
   * - Combinational logic
     - 13.55
   * - Register clock pins
     - 8.44
   * - Register data
     - 7.50
   * - Clock tree buffers
     - 3.26
   * - Clock gates (cells and gated nets)
     - 2.96
   * - Hold, repair and port buffers
     - 1.35
   * - Leakage
     - 0.05

The lane array took 26.5 mW and the sample line 5.6 mW, 86% of the whole, and every other unit less than 2.1 mW.
Of the lane array's 17.6 mW outside the clock, 12.9 mW is combinational logic, nearly all of it the sign select and the adders.
Two causes stand out there, and the first is fixed:

- A sample byte is sign-extended from 8 to 20 bits and then inverted for a negation, so the upper 12 bits of every addend follow the sample's sign and the symbol, which change at random every cycle.
  The upper half of each lane's carry-save stage and adder therefore switches with every sample, although the sum itself moves its upper bits only when it crosses zero (0.13 toggles a bit a cycle on the workload).
- The 192 lane clock gates are open 96% of the time on the workload.
  Each is a large gate cell (5.9 fF on its clock pin, sized for its 42 or 16 flops) that adds its own clock-pin energy to that of the flops behind it.

The other candidates of the plan are smaller: the lane command copies' four control bits hold 0.3 mW of clock pins, the hold buffers 0.75 mW in all (most on nets that the workload barely moves), and the non-lane registers that run free but rarely change, mostly chain port registers that must stay on the free clock, about 1 mW.

Offset-binary lane terms
------------------------

Each lane takes its two terms in offset binary.
A sample byte x (-128 to 127) becomes u = x + 128 (0 to 255) by inverting its top bit, and a negated term becomes the 8-bit inverse of u, 255 - u = 127 - x.
Both addends are then 8-bit and never negative, and the upper bits of the adder see no sample at all:

- A term x enters as u = x + 128, and a term -x as 127 - x, so each term adds 128 to the sum, less 1 if it is negated.
- Over the 1,024 accumulates of a pass a lane's sum is therefore its true sum plus 2 x 128 x 1,024 = 2^18 (``LANE_BIAS``), less the number of negations in the pass.
  I negates rI with a and rQ with b, and Q negates rQ with a and rI with not b, so the I and Q counts differ.
- Every lane sees the same symbols in a pass, whatever its lag, so the counts are the same for all lanes.
  The sequencer counts them once, as it issues the accumulates, in two 12-bit counters (at most 2,048).
  From the last accumulate of a pass to the last accumulate of the next it holds the counts of that pass for the scaler.
- The sums of a pass leave the scaler in the first 96 cycles of the next pass, or of the final drain, plus the pipeline of the command distribution, the lane and the scaler (under 10 cycles), and stalls only delay both, so the held counts always belong to the sums in the scaler.
- The scaler takes the bias out without a new stage or a longer add.
  Its capture stage, which adds the pending carry into the upper 10 bits, also subtracts 2^18, which touches only the top two bits.
  The counts join the rounding constant, which becomes 2^(s-1) plus the pass's negations: at most 2^14 + 2^11, still under 2^15, so the rounding add keeps its 15-bit constant and its width.
  The constant registers follow the shift setting and the counts one cycle late, and neither changes while a sum of the pass is in the scaler.
- In the lane the lower 10 bits add the two 8-bit addends to the sum's lower bits, at most 1,023 + 2 x 255 = 1,533, so the carry out is still one bit and goes into the pending-carry register.
  The upper 10 bits add only the pending carry, so they count, and the upper half of the carry-save stage and the +1 of a negation are gone.
  The lower half still adds three operands.
- All of this is exact modulo 2^20, and the true sum fits 20 bits signed (section Lane arithmetic), so the taps are unchanged bit for bit.

The change adds 48 flops (the two counters and the two held counts, reset with the sequencer) and makes the rounding constant two 15-bit registers, one for I and one for Q, where release 2.0 had one, 63 flops in all.
It removes the sign extension and the upper half of the carry-save stage in every lane.

Its cost was estimated by building it to a routed layout and reading sign-off's power check on it before it was chosen (run record 17): about 6,800 cells and 1,076 um2 less than release 2.0, and 31.55 mW of logic against 36.77 mW, nearly all of the saving in the lanes' logic (13.55 to 8.70 mW).
The upper half of each sum register now counts, so its bits toggle somewhat more, which the saving includes.

Not built
---------

- Clock gates per lane group, 16 in place of the 192 lane gates, with the enables registered in each group and the lane command copy cut to the four bits that the lane's data path reads.
  Built and laid out twice (run record 17), it saved about 1 mW of clock power, but the tree builder balanced every register to the deeper gated branches, which took the sample input registers 5.6 to 6.9 ps later at FF, over the 5 ps that the sample bus allows (review P5).
  Alone, without the offset-binary terms, synthesis also mapped the lanes' adders differently and the logic power did not fall.
- Gating the lane command copy's shift, accumulate, first and drain bits with one gate a group and a change bit from the command root: 384 flops of clock pins, about 0.3 mW, against the gates, the change bit and the reset flush that the gates must let through (review P1, P2).
- A clock gate on the SRAM clock: the macros' clock-pin energy is a property of their model (an estimate), and it does not count toward the logic figure, while a gate in the wrapper would undo the early SRAM clock and its hold savings.
- A slower clock tree: the tree stays SLVT, and the insertion at the sample input registers is held to release 2.0's within 5 ps at FF.
- A lower hold margin: the hold buffers draw 0.75 mW, mostly on nets that the workload barely moves, and sign-off reads only 10.9 ps of hold at FF with the flow's 15 ps margin.

Release 2.2: the spare base
===========================

Release 2.2 is release 2.1 with spare cells, so that a later change can be made on metal alone.
The die (282.019 x 143.010 um), the pins with their edges, layers, offsets and order, the function, the interface note, 26,880 cycles a received channel and 3 cycles of chain pass-through stay as they are, and the LEF abstract must equal release 2.1's.
Both grades keep every target of section Release 2.0, with the spares counted, and these budgets: cell area at most 7,350 um2, logic power at 1,200 MHz at most 32.5 mW (the accepted 34.9 mW goal stays) and setup at SS at 0.833 ns at least +25 ps in every class.

Spare group
-----------

A group holds fourteen LVT cells, 1.63 um2 in all.
The gates are of the smallest drive that the block may use (the xp sizes are barred from repair), and the buffer has drive 4 so that it can drive a long net.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Inputs tied to
     - Output
   * - ``SDFHx1`` scan flop
     - 1
     - D to TIELO
     - QN, in a scan chain
   * - ``NAND2x1``
     - 2
     - TIELO
     - 1
   * - ``NOR2x1``
     - 2
     - TIEHI
     - 0
   * - ``INVx1``
     - 2
     - TIELO
     - 1
   * - ``AOI22x1``
     - 1
     - TIEHI
     - 0
   * - ``OAI22x1``
     - 1
     - TIEHI
     - 0
   * - ``XOR2x1``
     - 1
     - TIELO
     - 0
   * - ``XNOR2x1``
     - 1
     - TIEHI
     - 1
   * - ``BUFx4``
     - 1
     - TIELO
     - 0
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - 
     - 10 and 14 loads

Every gate input is tied to its group's tie cells, so no input floats and every output is constant; the outputs are left open.
Gates, tie cells and tie nets are dont_touch, so repair, buffering and the closing ECO leave them alone.
The flop is left free, because a dont_touch flop stops the tree builder and repair may size it.

Where the groups stand
----------------------

64 groups, 896 cells, are set down after the first global placement at planned points and legalized with the rest of the design by detailed placement.
The points follow the floorplan and the units where a late change is most likely, and none lies in an SRAM halo or in a gap between SRAM pairs.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Points (um)
   * - lane band
     - 32
     - rows at y 121.0 and 133.5, x 24 to 249 every 25; rows at y 95.0 and 107.5, x 26, 50, 74, 210, 232 and 254 beside the control cluster
   * - control cluster (register file, sequencer, scaler, reply and result arbiter)
     - 20
     - x 104, 126, 148, 170 and 192 at y 93, 99, 105 and 111
   * - west chain-stage strip
     - 6
     - x 7.0, y 96 to 126 every 6
   * - east chain-stage strip
     - 6
     - x 275.0, y 96 to 126 every 6

The control cluster's 20 groups hold 240 gates and 20 flops within about 20 um of the configuration registers and the scaler.

Clock and scan of the spare flops
---------------------------------

- D is tied low and SE is on the scan enable.
- The flops are inserted before the chains are stitched, and the chains are stitched by location with them, so every chain holds 602 or 603 flops (9,643 in all, 64 of them spares).
  A flop that a late change takes is then already scanned and flushed by the scan shift run.
- A spare flop is clocked from the free-running clock at the leaf buffer nearest its group.
  It is taken off the clock net before the tree is built and joined to that leaf after it, as the SRAM clock pins are.
  Left to the tree builder, the 64 flops drew the free-running tree out over the lane band (278 tree buffers against 218) and took the sample input registers to 172.2 ps at FF, 5.7 ps past release 2.0's arrival, over the 5 ps that review P5 allows.
- Insertion, skew, hold and the scan shift run count the spare flops like any other.

Cost
----

The spares were measured on the layout of run record 22, at TT on the workload for power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (run record 18)
     - Release 2.2 (run record 22)
   * - Placed cells
     - 45,170
     - 45,564, of them 896 spare cells
   * - Cell area
     - 7,135.9 um2
     - 7,187.7 um2, of it 104.5 um2 in spare cells (budget 7,350 um2)
   * - Logic power at 1,200 MHz
     - 31.80 mW
     - 31.67 mW, of it 0.095 mW in spare cells, 0.076 mW on their clock pins (budget 32.5 mW)
   * - Worst class, setup at SS at 0.833 ns
     - +35.2 ps
     - +48.4 ps (budget +25 ps)
   * - SLVT share
     - 5.9%
     - 5.5%

The spares take 2.0% of the cells and 1.5% of the cell area.
The hold buffers fell from 3,251 to 2,581 with a new placement, which more than pays for the spare cells' area and power, so the block's totals moved less than the spares alone cost.

Closing ECO timing
------------------

The closing ECO stage (run record 20) times the routed database as sign-off does before it repairs anything: the same parasitics, extracted by OpenROAD from a DEF of the database with the platform's via resistances (the router's own extraction gave 8% more wire capacitance and no via resistance), the same constraints of each grade read again over the built tree, and the sign-off timer's handling of a gate's inputs that carry one signal.
Its setup and hold margins (10 and 8 ps) apply under sign-off's constraints.
The flow's tighter chain budget (``constraints/chain_share.sdc``, our side held to 350 ps) is still read, and a chain path is repaired only where it is over that budget.
In release 2.1 that budget was what put the stage's worst slack at +2.8 ps against sign-off's +35.2 ps.

On release 2.2's database every path class agrees with sign-off within 1.5 ps at SS and at FF, in both grades (``make eco-timing``, run record 22).
The chain class under the flow's budget reads 325.1 ps of our side, 14.1 ps above row timing's worst side (311.0 ps), because the block's constraints count from the reference register's late clock arrival and add the port's driver model, while row timing splits the path at the mean arrival and leaves the driver to the neighbor.

Identification
--------------

``ID`` bits 23:16 are named ``revision``; they read 0 in this release, as they did before.

Release 2.3: saturation flag and revision
=========================================

Release 2.3 tells the host when ``SHIFT`` is too small for the channel.
``STATUS`` bit 11, ``saturation_seen``, is set when the scaler writes a tap whose I or Q was clamped by saturate16 (interface note, Estimate), and ``ID`` bits 23:16, ``revision``, read 1 instead of 0, so that software can tell the changed block from release 2.2.
Nothing else changes: the ports, every other register, the cycle counts and the pipeline depths stay those of release 2.2.

The change is made by metal only on release 2.2's routed database, so the main line's RTL stays release 2.2's.
The RTL, reference model and testbench change is a patch in ``eco/``, which make applies to a copy of the checkout (``make eco-src``).

Rule
----

- A tap sets the bit when its shifted value, (C + 2^(s-1)) >> s or C at s = 0, lies outside -32,768 to 32,767.
  A tap that lands exactly on 32,767 or -32,768 is not clamped and leaves the bit as it was.
- The bit is sticky.
  A write to ``STATUS`` with bit 11 high clears it, and a write with bit 11 low leaves it, whatever its other bits.
- Reset clears it.
- A set and a clear in the same cycle leave it set, as for the other sticky bits.

Logic
-----

The scaler computes the flag beside its saturation mux and hands it to the register file with the tap:

.. code-block:: systemverilog

   assign overflow_i = (shifted_i[SUM_WIDTH-1:TAP_WIDTH-1] != '0) & (shifted_i[SUM_WIDTH-1:TAP_WIDTH-1] != '1);
   assign overflow_q = (shifted_q[SUM_WIDTH-1:TAP_WIDTH-1] != '0) & (shifted_q[SUM_WIDTH-1:TAP_WIDTH-1] != '1);
   assign tap_saturated = rounded_valid & (overflow_i | overflow_q);

   saturation_seen <= saturation | (saturation_seen & ~(write_status & write_data[11]));

- ``tap_saturated`` is high in the cycle in which the tap is loaded into ``tap_i`` and ``tap_q``, and it reaches ``ce_regs`` as ``saturation`` through ``ce_core`` and the top, beside ``overrun``.
- Bits 19 to 15 of the shifted value are compared, as saturate's own test compares them, so the overflow is the exact complement of the test that the mux already uses and the layout's net for that test can be tapped once the equivalence checker has proved it equal.
- The flag is qualified by ``rounded_valid``, the scaler's valid for the tap being written.
  The mux's select must not stand in for it, because the select runs on whatever the data registers hold between taps and after power-up, and synthesis may raise it at exactly 32,767 and -32,768, where both mux inputs are equal.
- ``saturation_seen`` is one new flop with a synchronous reset to 0, in the style of ``overrun_seen``.
  The read mux gains ``saturation_seen`` at bit 11 of ``STATUS`` and the constant 1 at bits 23:16 of ``ID``.

No stage is added, so a tap reaches tap memory in the same cycle as before.

Cycles at the ports
-------------------

Port events and their effects are counted in rising edges of ``clk``.
F is the edge that samples ``smp_valid`` and ``smp_frame`` high for sample 0 of a burst, X is the edge of any frame start, and W is an edge at which a word is taken at ``cfg_in``.
P = 2 (rx_last + 1)(tx_last + 1) is the number of passes of an estimate, with ``rx_last`` and ``tx_last`` as ``MODE`` holds them.
The rows hold for every release, and the saturation row from release 2.3 on.
The counts from W hold when nothing stops the configuration chain ahead of the word.
The counts from F hold when the burst's samples are taken in consecutive cycles and the result chain is free, so that the sequencer never stalls.
An earlier estimate's final drain then ends long before the capture completes, and the estimate starts without waiting.

.. list-table::
   :header-rows: 1

   * - Event
     - Edge
   * - A register write whose payload word is taken at ``cfg_in`` at edge W takes effect
     - W + 1
   * - A register read whose header is taken at ``cfg_in`` at edge W returns the registers as they stand after edge
     - W + 1
   * - A frame start taken at edge X sees ``CONTROL.enable`` and ``STATUS.capture_busy`` as they stand after edge (so a ``CONTROL`` write whose payload word is taken at X - 1 counts for it)
     - X
   * - An accepted frame start sets ``capture_busy`` and advances ``BURST``
     - F + 1
   * - A frame start at X that counts an overrun raises ``OVERRUN_COUNT`` and sets ``overrun_seen``
     - X + 2
   * - ``SHIFT`` and ``MODE`` are copied for the burst's estimate, two edges after its last sample, and a write taking effect at this edge counts for the next estimate
     - F + 1,025
   * - ``capture_busy`` falls, and a frame start taken at this edge is accepted
     - F + 2,148 + 1,120 (P - 1)
   * - Tap j of the estimate (counted from 0 in the order the taps leave) is written and sets ``saturation_seen`` if it clamps
     - F + 2,155 + 1,120 x floor(j / 96) + (j mod 96)
   * - Tap j leaves on ``res_out`` while ``res_out_ready`` is high and no other word waits on the result chain
     - F + 2,164 + 1,120 x floor(j / 96) + (j mod 96)

The first tap leaves the scaler 2,155 cycles after F: 1,023 cycles for the rest of the burst, 1,120 for the first pass, which drains nothing, and 12 for capture completion, the estimate start, the command distribution, lane 0 and the scaler.
The taps of pass p drain one a cycle in the priming cycles of pass p + 1, and those of the last pass in the final drain, which follows it in the same way.

A clearing write therefore meets the set of a clamping tap at edge S when its payload word is taken at edge S - 1, and the bit stays set.
Taken at S - 2 or earlier, the write clears the bit and the tap sets it again.
Taken at S or later, it clears the bit after the set.

The port-edge testbench (``make port-edges``, part of the CI command) judges every row but the saturation row on the RTL of releases 2.2 and 2.3 and on release 2.3's RTL with the derivative's lanes (run record 45).
It sees the registers through reads at the ports, except in the first two rows, which it judges against the register file.
The testbench's ``meet`` run judges the saturation row together with the first from the ports (below).

Tests
-----

The testbench of the patched copy models the bit and checks it in every read of ``STATUS``.
While a tap that clamps is expected and has not yet left ``res_out``, the bit is not judged, because the read may come before or after its set.
It also reads ``ID`` with revision 1 beside the lane count and ``strap_id``, in every run that reads ``ID``.
The cases aimed at the new bit are these:

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Bit 11 afterwards
   * - ``interface``
     - model cases 0, 2 and 5 clamp, then writes of 0x700, 0x000 and 0xFFFFF7FF
     - 1
   * - ``interface``
     - a write of 0x800 while idle
     - 0
   * - ``interface``
     - one tap that lands exactly on 32,767 or -32,768 in I or in Q, at shift 0, and on 32,767 after shift 2 from a sum over 2^17
     - 0
   * - ``interface``
     - one tap that clamps in I only or in Q only, to 32,767 and to -32,768, at shift 0, and to 32,767 after shift 2, then a write of 0x800 while idle
     - 1, then 0
   * - ``meet``
     - a clearing write taken at edge S - 3 to S + 1 around the set edge S of one clamping tap (tap 55, and tap 137 in the final drain)
     - 1 up to S - 1, 0 from S
   * - ``reset``
     - reads of ``STATUS`` and ``ID`` straight after power-up, then estimates that clamp nothing; also from random start states in the simulator
     - 0
   * - ``reset``
     - a reset in mid-estimate after the first of its clamping taps has left, and a read 6,000 cycles after the reset
     - 0

In the ``interface`` cases the tap that may clamp is the last of its estimate, so the scaler's registers still hold it when the clearing write comes.
A single tap is made to clamp by giving transmit channel 0 the symbol -1 - j at n = 0 and 1 + j elsewhere, and the received channel a constant sample x + jy with one sample p moved by u + jv.
Every lag but p then sums to 1,022 (x + y) + u + v in I and 1,022 (y - x) + v - u in Q, and lag p subtracts the move instead of adding it.

Release 2.4: timed gate-level simulation
========================================

Release 2.4 simulates the routed netlists of releases 2.2 and 2.3 with their back-annotated delays at every corner and adds the delay files to the hand-off set.
The layouts, the limits, the locked testbench and the main line's testbench stay as they are: the timed runs wrap the testbench.
The timed runs show function under real delays; slack stays sign-off's.

Netlists
--------

- Release 2.2: the final netlist of the base database, under the locked testbench.
- Release 2.3: the final netlist of the ECO database, under release 2.3's patched testbench.

Each is the netlist that the final database writes (``tests/write_netlist.tcl``), the same that the zero-delay scan shift and four-state runs read.
The kit's simulation models have one threshold only, so the simulated copy names every LVT and SLVT cell by its RVT twin (the whole clock tree is SLVT), and the delay file's cell types get the same mapping from the same script.
The netlist keeps its top name ``guahayona_ce``; the harness is compiled into a library of its own and a configuration places it between the testbench and the netlist, so that the delay file's top cell entry, which holds every wire delay, matches.

Delay files
-----------

- One SDF per corner (SS, TT, FF) of each final database, written by the timer from OpenROAD's extraction of the final DEF with the platform's via resistances, the extraction that sign-off makes (on release 2.3's database the file equals sign-off's parasitics file but for its date line), with one corner's libraries loaded in each session.
- Each holds the cells' delays, the interconnect delays of every net (from input ports and into output ports too) and the Liberty's timing checks (setup, hold, recovery, removal, pulse width, the clock gates' checks).
  Arcs from inputs held constant (tie cells, the functional mode's ``scan_en``) are written with their computed values, since the scan runs switch ``scan_en``.
- Every triplet field is written: minimum, typical (the timer writes the mean of minimum and maximum when asked) and maximum.
  A run reads the maximum at SS, the typical at TT and the minimum at FF, and names its field.
- The files hold no derate and no clock uncertainty; the timer's figures that the runs compare with are taken without both as well.
- The SRAM model has no timing. The macros are timed at their pins from the abstract Liberty's arcs (clock to read data, the input checks), which the simulator annotates onto the macro model's ports; the internal array stays untimed, an estimate as every SRAM figure.
- The SDF files join each release's hand-off set as ``guahayona_ce_SS.sdf``, ``guahayona_ce_TT.sdf`` and ``guahayona_ce_FF.sdf``.

Ports under delays
------------------

The testbench drives every input on its clock edge and samples every output on the next.
The timed harness (``tests/timed/harness.sv``) takes the block's name and moves each port by the figures below, which ``scripts/timed_ports.tcl`` reads from the functional constraints and from the timer's mean register clock arrival at the corner (the reference pin from which the constraints count every budget), in one generated file a run.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input changes at (after the testbench's edge)
     - Output taken at
   * - chain inputs (``cfg_in_*``, ``res_in_*``, ``cfg_out_ready``, ``res_out_ready``)
     - A + 350 ps in setup runs, A + 0 in hold runs
     - (none)
   * - sample bus, ``rst_n``, ``scan_en``, ``scan_in``
     - A + 500 ps in setup runs, A + 0 in hold runs
     - (none)
   * - ``strap_id``
     - A + 0 (changes only while reset is held)
     - (none)
   * - chain outputs (``cfg_out_*``, ``res_out_*``, ``cfg_in_ready``, ``res_in_ready``)
     - (none)
     - A + period - 350 ps
   * - ``scan_out``
     - (none)
     - A + period - 500 ps

A is the mean arrival without derates at the corner, in the field that the run reads.
SS and TT runs are setup runs, FF runs are hold runs.
A change that a testbench makes between edges (on the falling edge) counts from the rising edge before it and is never applied before the change itself.
Values set at time 0, before any edge, reach the netlist 1 ps later.
Every net of the netlist starts unknown, and ``scan_en`` set at time 0 can reach the scan enable pins through its tree after the first clock edge (0.85 ns at SS on release 3.0's netlist, against that edge at about 0.75 ns at 1,000 ps), so a register would take an unknown value at the edge that the testbench counts as the first of reset.
In operation ``scan_en`` is static long before the first edge, so the harness holds the nets on the scan enable pins of the reset synchronizer's two registers (``scripts/timed_static.py`` finds them in the netlist) at the testbench's time-0 value of ``scan_en`` until the first edge has passed every register (the testbench's first edge plus A plus 200 ps), and then releases them to their own drivers.
Every other register is reset or loaded later, and holding all 499 to 551 scan enable nets made the simulator three times slower.
The output taken at its required time is held for the testbench's next edge.
From its required time until 10 ps after the next edge's mean arrival, an output must not change; a change inside that window is late (past its budget) or early (before the neighbor's capture edge), and fails the run in every corner.
The straps' bound (``set_max_delay`` that ignores clock latency) is left to sign-off, since the straps settle during reset in every run.

Runs
----

Each run is four-state, with every timing check on, negative check limits acting as IEEE 1800 section 31.9 gives them (the simulator's delayed-signal rule; the kit's hold limits at FF are negative) and violations reported.

.. list-table::
   :header-rows: 1

   * - Run
     - Corner, field, period
     - Tests
   * - functional
     - SS max at 1,000 ps and at 833 ps; TT typ at 833 ps; FF min at 833 ps
     - ``interface`` (every model case: full received channels through all 96 lanes, the tap SRAM drain and the result chain), ``reset`` (seed 2), ``meet``, ``backpressure`` (seed 1), and ``workload`` (two received channels, the sustained workload) at SS and TT at 833 ps; on release 2.3 these carry the new bit's set and clear cases
   * - scan shift
     - SS max, FF min, 10,000 ps
     - the scan shift flush of all 16 chains (``tests/scan_shift_tb.sv``)
   * - scan capture
     - SS max, FF min, 10,000 ps
     - capture patterns: shift in, one cycle with ``scan_en`` low, shift out, against the zero-delay run of the same netlist (``tests/scan_capture_tb.sv``)
   * - four-state after reset
     - SS max, FF min, 1,000 ps
     - every control output known after reset (``tests/x_reset_tb.sv``)

Every run is made on both netlists.
The sustained workload at SS at 1,000 ps and at FF does not fit the budget (below) and is made by ``make timed-extra`` instead, outside sign-off.

A run passes only when all of these hold:

- the testbench's own comparison passes (its pass line, exit 0);
- the simulator reports no timing-check violation against any clock edge after the netlist's first;
- the harness reports no error: no compared output unknown in functional mode after reset (control outputs always, a data bus while its valid is high; ``scan_out`` and the outputs in scan mode are judged by the testbench), no change inside an output's window after the first two edges, and the simulated clock arrival at one register of each port group within 5 ps of the timer's arrival without derates (a register without a clock gate, so that it sees every edge);
- the simulator's annotation report matches the delay file: every cell entry matched with no cell type mismatch, and the counts of IOPATH, INTERCONNECT and timing check entries annotated equal to the file's, with no parse error or skipped construct; fields that are empty in the file itself (the rising field of a falling-only clock gate arc) are counted and must match too;
- every line of the log is one that the testbench, the harness or the simulator's report is known to write.

A violation, an unknown, an unparsed line, a crash or a time-out fails the run.

Every net of the netlist starts unknown, and the testbench's values of time 0 need up to 630 ps at SS to pass the input buffers and the ``scan_en`` tree, while the testbench's first rising edge comes half a period after time 0.
Checks against that first edge therefore see the netlist settle from its start, not a clocked path.
They are counted and listed in each run's verdict (reference edge before the testbench's second rising edge) and do not fail it; every later edge is judged.
This is a departure from a rule of no violation at all, and the run record gives the count of every run.

Negative runs
-------------

Each is made on release 2.3's netlist and must fail, for the named reason:

- At SS, a period at which the lane loop's slack without derates and uncertainty is -30 ps or worse, with timing-check violations at endpoints that the timer lists as failing at that period.
- At FF, a copy of the delay file in which the delay of one hold-critical path is cut by its hold margin without derates plus 10 ps, with a hold violation at that path's endpoint.
- At FF, the testbench driven without the harness (inputs at the port's clock edge, outputs sampled at the next edge).

Both sizes come from the timer without derates and uncertainty and with negative limits acting, never from sign-off's slack.

Power under delays
------------------

The ``workload`` run at TT at 833 ps on release 2.3's netlist writes its switching activity, glitches included (``make timed-power``).
Writing the activity slows the run several times, so this run is made apart from sign-off.
The project's power script reads it and gives the logic power at 1,200 MHz by group and unit, beside sign-off's zero-delay 31.7 mW and against the 34.9 mW goal.
A figure over the goal is a miss with its cause.

Budget
------

The timed runs go into ``make signoff`` outside CI, eight at a time (four for each release), and add at most 60 minutes to its run.
The rate of one received channel at SS fits the list to the budget; the run record gives each run's simulated cycles and time.
At SS a received channel of the workload took 267 s (101 cycles a second, 55,942 cycles in 555 s, alone on the machine), and the other tests ran at 136 to 174 cycles a second, so the list above is about 420 minutes of one core, 53 minutes on eight.

Release 3.0: a compact derivative
=================================

Release 3.0 is a second product of the block for a receiver whose row gives each of its four instances about 15% less area.
It keeps release 2.3's function exactly (``STATUS`` bit 11 and ``ID`` revision 1 included), the ten 256x128 SRAMs, the ports, modes, port budgets and clock targets, both grades and the 64 spare groups.
Only the outline is new, with what follows from it: the floorplan, the pins, the grid, the tree and the placement.
Releases 2.2 and 2.3 stay products as well, and make still rebuilds them exactly.

.. list-table::
   :header-rows: 1

   * - Grade
     - Sign-off configuration
     - ``clk`` in ``func``
   * - 1,000 MHz
     - ``guahayona_ce_compact``
     - 1.000 ns
   * - 1,200 MHz
     - ``guahayona_ce_compact_1200``, SRAMs at 1.8 mW each
     - 0.833 ns

Each configuration has locked limits of the same name, equal to the block's limits of its grade but for the die area goal (34,215 to 34,216 um2).
The top module stays ``guahayona_ce``.
The RTL is the patched copy that make writes for release 2.3, synthesized with the same script and constraints, and one layout serves both grades, built at 833 ps as release 2.2's was.

Outline
-------

The specification's 54% starting utilization (section Floorplan, Size) binds the block, whose outline stays frozen in releases 2.2 and 2.3.
The derivative's outline is its own requirement, set by its row at 65% starting utilization of release 2.2's placed cells and the SRAMs (design review D1).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Release 2.2's placed cells (run record 23)
     - 7,187.7 um2 of 45,564 cells
   * - SRAMs, 10 x 16.72 um x 84.0 um
     - 14,044.8 um2
   * - Core box at 65%
     - 32,665 um2
   * - Core box at 2:1
     - 255.600 um x 127.800 um
   * - Die, with a 2 um margin on each side
     - 259.600 um x 131.800 um = 34,215.3 um2 from (0, 0), 84.8% of release 2.2's 40,331.5 um2
   * - Core, corners snapped to the 0.054 um x 0.270 um placement grid
     - (2.052, 2.160) to (257.580, 129.600), 255.528 um x 127.440 um = 32,564.5 um2
   * - Starting utilization of the snapped core
     - 65.2%

The figure comes from release 2.2's layout and does not follow the derivative's own synthesis, whose netlist has release 2.3's logic (about 30 cells more).
At the floorplan, before repair, the tree, hold buffers and spares, the cells and SRAMs fill about 61% of this core, as release 2.2's filled 51.4% of its own.
The floorplan check therefore holds each variant's die and core to its own derivation (release 2.2 at 54% of its frozen netlist, the derivative at 65% of release 2.2's placed cells) and prints the utilization it finds.

North band
----------

Before any script of the derivative, we measured where release 2.2's cells stand (run record 32).
The lane loop, the chain-stage strips and most of the control cluster stand in the north band, above the SRAM row and its halo, and the wrapper logic stands in the five channels.
The pair gaps and halos hold no cell, and the end gaps hold only taps and 8.6 um2 of logic.

.. list-table:: Release 2.2's cell area by region, taps left out (um2)
   :header-rows: 1

   * - Region
     - Placed, before the tree
     - Final
   * - North band
     - 5,655.0
     - 5,849.5
   * - Channels
     - 1,117.0
     - 1,329.6
   * - End gaps
     - 8.1
     - 8.6
   * - All
     - 6,780.2
     - 7,187.7

The lane array is 4,793 um2 of the final band, and the register file, chains, sequencer and scaler another 548 um2.
In the channels stand the feed and training reads (457 um2), the sample input (305 um2), the tap store and drain (179 um2) and 227 um2 of hold and repair buffers.

The derivative keeps the SRAM row, so its channels and mouths are release 2.2's and only the band shrinks, from 52.78 x 277.938 um (14,670 um2) to 41.44 x 255.528 um (10,589 um2), 72% of its area.
The channel mouths' soft blockages take 240 um2 of it and the taps about 31 um2, which leaves 10,318 um2 for cells.

.. list-table:: Density of the derivative's band
   :header-rows: 1

   * - Cells put in the band
     - Placed, before the tree
     - Final
   * - Those above the row in release 2.2
     - 54.8%
     - 56.7%
   * - Those and the channel cells
     - 65.6%
     - 69.6%

The plan expected about 50%, and 70% is accepted at global placement with no global-route overflow.
The channels keep their cells, so the band should stand at about 55% at placement and 57% at the end.
Where the band cannot hold its cells, they move into the channels and the end gaps before any SRAM moves.

Floorplan
---------

The floorplan script of the block places the SRAM row unchanged: five face-to-face pairs, channels of 11.988 um, pair gaps of 3.996 um and a 2 um halo.
The row is 243.124 um long and centred in the core, from x 8.262 to 251.386 um, with its bottom at 2.160 um and its top at 86.160 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 3.0
   * - Core
     - 277.938 x 138.780 um
     - 255.528 x 127.440 um
   * - Beside each end of the row
     - 17.4 um
     - 6.2 um (6.21 west, 6.19 east)
   * - End-gap rows after the halo
     - 15.4 um
     - 4.2 um
   * - North band, SRAM top plus halo (88.16 um) to the core top
     - 52.78 x 277.938 um
     - 41.44 x 255.528 um
   * - Band density at the final layout
     - 40.7%
     - 56.7% (estimate, run record 32)

- The tap step leaves row pieces under 14 um beside a macro without a tap, and every 4.2 um end-gap row is such a piece.
  The floorplan script already puts a tap at each end of every row piece that has none (section Floorplan, Taps), so the end gaps are tapped and stay open to cells (design review D3).
  The clock trunk runs north in the west end gap.
- The lanes are left to the placer, which forms the loop in the band as in release 2.2.
- The chain stages are held to 10 um strips at the west and east edges beside their pins.
- The control cluster stands between the loop and the SRAMs and in the channels.

Spare points
------------

The spare groups keep their cells, their count and their regions, but their points are derived from the band and not scaled from release 2.2's table (design review D2).
Scaling by the outline moves a point by 0.92 of its height while the band shrinks by 0.79, so the lowest points of release 2.2's table would land on the SRAMs and their halo.
The band is found by query, from the SRAM tops plus halo to the core top, and release 2.2 keeps its fixed table; only the derivative's settings select the derived points.

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Points
   * - lane band
     - 32
     - rows at 62% and 86% of the band's height (y 113.85 and 123.80 um), ten each at x = core left + (i + 0.5) x core width / 10 (14.83 to 244.80 um); rows at 13% and 37% (y 93.55 and 103.49 um), three each on the west and east side of the control cluster, spread between the chain-stage strip and the cluster
   * - control cluster
     - 20
     - the centres of a 5 x 4 grid over the cluster's placed box after global placement
   * - west chain-stage strip
     - 6
     - x = core left + 5 um (7.05 um), spread evenly over the chain pins' span less 3 um at each end (y 91.86 to 124.26 um)
   * - east chain-stage strip
     - 6
     - x = core right - 5 um (252.58 um), the same y

The cluster's box spans the 10th to the 90th percentile of the x and y of the registers of the sequencer, scaler, register file, reply, the chains' centre stages and the command root that stand in the band, with its lower edge at least 2 um above the band's.
The feed and drain stand mostly in the channels and are left out, so the box is short (about 50 x 11 um) and the grid's rows stand about 3 um apart.
The points are written beside the placed database.
The placed-design check reads them and fails a group whose point or cells lie in a halo or a pair gap, or whose cells stand more than 8 um from its point.
At the first placement the lane and control groups stood within 1.4 um of their points and the strip groups within 6.0 um, as in release 2.2, because detailed placement pushes them off the chain-stage regions (run record 33).

Pins
----

The pins keep release 2.2's sides, layers, counts and script, and their offsets follow the derivative's own edges.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Offsets, release 2.2 and release 3.0 (um)
   * - West and east
     - ``cfg_*``, ``res_*``, 101 on each edge, each east pin at its west twin's offset and layer
     - M4 and M6, alternating at 0.384 um
     - centred on the lane band's middle, 94.5 to 132.9 and 88.9 to 127.3
   * - South
     - ``clk`` and ``rst_n`` at the west end, ``smp_*`` under the capture channels
     - M5
     - capture channel centres 42.15, 91.58, 239.85 and 30.98, 80.40, 228.67
   * - North
     - ``strap_id``, ``scan_*``
     - M5
     - scan pins over sixteen strips of the core, the straps at its middle (141.02 and 129.82)

The derivative has its own pin-order document, generated from its final DEF by the block's pin table script and held to its LEF and DEF by the pin-order check.
Its edges are shorter and its offsets differ, so it does not abut release 2.2's block and a row holds derivatives only.

Power grid
----------

The grid keeps its layers and pitch: M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um as the supply pins, the SRAM grid, and nothing on M8 or M9.
The core has 24 M7 straps of each rail (26 in release 2.2).

We take the chip's M8 straps at a 43.2 um pitch, VDD and VSS alternating 21.6 um apart with release 2.2's phase from the die origin, and feed each rail where its M8 straps cross its M7 straps:

.. list-table::
   :header-rows: 1

   * - Rail
     - M8 straps at y (um)
     - M7 straps at x (um)
     - Points
   * - VDD
     - 25.0, 68.2, 111.4
     - 4.724 + 10.8k, k = 0 to 23
     - 72
   * - VSS
     - 3.4, 46.6, 89.8
     - 4.052 + 10.8k, k = 0 to 23
     - 72

The VSS strap at 133.0 um of release 2.2 lies outside the 131.8 um die, and the one at 3.4 um takes its place.
Note that the north band, which draws most of the logic power, then has one VSS row (89.8 um) where release 2.2 had two.
Each SRAM is taken at 1.5 mW at 1,000 MHz and 1.8 mW at 1,200 MHz (estimate).
The same power in 85% of the area raises the current density, so the drop is measured on the derivative's layout and not carried over from release 2.2's 1.35% and 1.62%.

Clock tree
----------

The tree keeps its structure and scripts (section Clock tree).
The SLVT trunk runs from the southwest pin north in the west end gap (x about 4.2 um), then east to the root at the core centre (129.8, 65.9 um), about 189 um against 201 um in release 2.2.
The tree builder's tree below it is bounded to 30 ps of skew, the SRAM clock pins hang on the register tree after it, and the spare flops on free-running leaves after it.
The farthest sink is about 383 um from the pin, against 417 um.

Budgets
-------

Both grades are judged on the same layout, built at 833 ps.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
   * - Sign-off of ``guahayona_ce_compact`` and ``guahayona_ce_compact_1200``
     - SIGNOFF PASS
   * - Setup at SS at 833 ps
     - at least +25 ps in every class
   * - Hold at FF
     - met
   * - Insertion and skew at every corner
     - at most 350 ps and within 80 ps
   * - Port registers from the mean arrival
     - within 30 ps
   * - Cell area
     - at most 7,350 um2
   * - Logic power at 1,200 MHz
     - at most 32.5 mW, with the 34.9 mW goal in ``guahayona_ce_compact_1200``
   * - SLVT
     - at most 28% of cells
   * - Static IR drop
     - within 3% on each rail
   * - Die area
     - 34,215 to 34,216 um2

A target missed after three different, well-founded attempts stays listed in ``signoff/pending`` and in the README with its best figure and cause, and the rest goes on.

Verification
------------

- The derivative's netlist is proved equivalent to release 2.3's patched RTL.
- Release 2.3's patched testbench runs on the derivative's netlists in sign-off, and release 2.2's reads are a fault that must fail it.
- Every own check of the project runs on the derivative's layout: scan shift through every chain, the four-state run after reset, the clock tree at every corner, row timing for a row of four derivatives, the views against flat analysis, the hand-off constraints, pin order, and the placed-design and floorplan checks.
  Each is also seen to fail on its bad input with the derivative's outline.
- The timed gate-level runs of section Release 2.4 run on the derivative's netlist with release 2.3's list, the derivative's own delay files and its harness figures, under the same pass rule.

Build and hand-off
------------------

- ``make VARIANT=compact`` builds and judges the derivative in its own build folder, ``build/guahayona_ce_compact/``.
  Its flow settings (``flow/compact.mk``) take the block's and change only the outline, the spare plan and the derivative's own settings.
- Every new behaviour of a shared script is selected by the derivative's settings only, with release 2.2's result as the default (design review D4).
  Release 2.2's netlist, final DEF and LEF rebuilt after such a change are compared with those rebuilt before it, and must be equal.
- ``make signoff`` builds and signs off all three layouts, six configurations in all, and runs every own check and the timed runs of all three netlists within 4 hours on eight cores, with the derivative's layout and sign-off run beside release 2.2's.
- CI places the derivative too, with its floorplan check and early sign-off, and stays within 20 minutes.
- ``make VARIANT=compact views gds`` writes the derivative's hand-off set to ``build/guahayona_ce_compact/views/``: GDS, LEF, the Liberty views of each mode at SS, TT and FF, netlist, SPEF, the hand-off SDC of each grade, the three delay files and its pin-order table.

Release 3.1: the derivative with margin
=======================================

Release 3.1 lays the compact derivative out again with margin on its supply drop, over every position that the chip can give its M8 straps, and on its logic power with glitches counted.
It also starts the timed runs' clock as a chip does, so that no net inside a netlist is forced.
The function (release 2.3's patched RTL), the SRAMs, the outline, the signal pins, the modes, the configurations, both grades and the spares are release 3.0's.
Releases 2.2 and 2.3 are not changed, and release 3.0 rebuilds from its own commit.

Baseline
--------

.. list-table:: Release 3.0 at its release run
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static drop, VSS at the band's top, 1,200 MHz
     - 2.96% against the 3% limit, for one assumed phase of the chip's straps
     - run records 34 and 36
   * - Static drop, 1,000 MHz
     - 2.47%
     - run records 34 and 36
   * - Logic power at 1,200 MHz, zero delay
     - 32.47 mW against the 32.5 mW budget
     - run record 34
   * - Logic power at 1,200 MHz under delays
     - 35.54 mW against the 34.9 mW goal, +3.06 mW of glitches in the lane array
     - run record 37
   * - Timed runs
     - the reset synchronizer's two scan enable nets forced for the first edge, and up to 1,439 timing checks against the netlist's first edge listed, not judged
     - run records 27 and 35

A denser band saved up to 0.64 mW but raised the VSS drop to 3.30% (run record 34), so the grid must carry more current before the band can be placed where its power is lowest.

Strap phase
-----------

The chip's M8 straps run east to west at a 43.2 um pitch, VDD and VSS alternating 21.6 um apart.
The chip sets their position by where it places the row, so the block must meet its limit at every position.
We call the phase the height of a VDD strap above the die origin, modulo 43.2 um; the VSS straps then stand at the phase plus 21.6 um.

An M8 strap feeds a rail only where it crosses that rail's M7 straps, and the M7 straps end at the core, not at the die.
A rail's feed rows are therefore the heights phase + 43.2k (VSS: phase + 21.6 + 43.2k) that lie within the span of its M7 straps as drawn, and its points are each row at the x of each of its M7 straps.

.. list-table::
   :header-rows: 1

   * - Layout
     - M7 straps from y to y (um)
     - Span
     - Rows of a rail
   * - Release 2.2
     - 2.151 to 140.949
     - 138.798 um
     - 3, or 4 where the rail's lowest row lies at 2.151 to 11.349 um
   * - Release 3.0
     - 2.151 to 129.609
     - 127.458 um, under 3 x 43.2 um
     - 3, or only 2 where the rail's lowest row would lie above 0.009 um and below 2.151 um

The derivative's short span is the hazard: in a window of 2.14 um of each rail's phase only the rows near 44 and 87 um feed it, and the north band, which draws most of the logic power, hangs 41 um above the upper row.
Release 3.0's assumed phase (25.0 um) gives both rails three rows, and a sweep in steps of 3.6 um from 0 misses that window for both rails.

The sweep therefore takes these phases of each layout, in both grades:

- 0 to 39.6 um in steps of 3.6 um;
- the four phases at which a row lies on an end of the M7 straps: 0.009 and 2.151 um (VDD's top and bottom ends), 21.609 and 23.751 um (VSS's);
- steps of 0.9 um around each rail's worst phase of the two sets above.

The points of every phase are written by a script from the M7 straps of each rail found in the final DEF and from the strap pitch, and each phase is judged by sign-off's own ir check in a configuration of its own with its own output folder.
Each rail is analyzed on its own, so a run can carry VDD at one phase and VSS at another.
Release 2.2 is frozen: a phase at which it exceeds 3% becomes a placement rule in the integration notes and an open item.

The derivative's two sign-off configurations then feed each rail at its own worst phase of the derivative's final layout, so that SIGNOFF PASS judges the worst case of both (design review, release 3.1, S2).

Grid
----

The grid is designed for each rail's worst phase from the current and voltage maps of sign-off's ir check at that phase (run record 38), by finding which straps and cuts carry the band's and the SRAMs' current to the nearest feed row.
The M7 straps stay the supply pins, and the kit's M7 widths stop at 0.544 um, so more M7 metal means more straps, not wider ones.
The measures, in the order of their cost in signal tracks, are a finer M7 pitch over the band, wider or paired M5 straps, and more cuts between M5 and M7.

At the two-row phases the band's current climbs the M7 straps from the upper feed row, about 43 um below the core's top.
On release 3.0's layout the M7 segments above that row take 20.2 of the 22.8 mV at the worst point, and M5 and M6 dissipate a third of what M7 does (run record 38), so the M7 straps' resistance is the cause and the cuts and lower layers are not.
The derivative's M7 pitch is therefore halved, from 10.8 to 5.4 um, over the whole core: 47 straps of each rail at their full height, which also adds a crossing for every chip row.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 3.0
     - Release 3.1
   * - M7 straps, 0.544 um wide
     - 24 a rail at 10.8 um, VDD at x = 4.724 + 10.8k um, VSS at x = 4.052 + 10.8k um
     - 47 a rail at 5.4 um, VDD at x = 4.724 + 5.4k um, VSS at x = 4.052 + 5.4k um
   * - M7 resource left to signals at global route
     - 550,638
     - 476,270 (-13.5%)
   * - M7 signal demand at global route
     - 51,752 (9.4%)
     - 36,836 (7.7%)
   * - M1, M2, M5 and M6 straps and cuts
     - release 2.2's
     - the same

M7 carries little signal wire in this block, so the straps cost no overflow (run record 41).
A finer pitch over the band only would leave straps that no chip row crosses at the two-row phases, so the whole core takes it.

The signal tracks that the grid takes are judged at global route before detailed routing: no more overflow than release 3.0's and setup at SS at 833 ps within its budget, with the congestion map read.
The grid's new settings are selected by the derivative's settings only, and release 2.2's netlist, placed and final DEF and LEF must rebuild byte for byte.
The derivative's LEF, pin-order table and integration notes give the new supply pins and the feed points that the drop assumes.

Power
-----

With the grid carrying the worst phase, the band may be placed at the density that run record 34 found cheapest, and the drop is judged again at every phase after it.

Before any change aimed at the glitches, the 3.06 mW is broken down from the whole window's activity by net class inside the lanes (sign-select outputs, adder sum and carry nets, accumulator inputs, the broadcast symbol and enables), with the spread of input arrival that causes it.
The fix follows the largest class, at its cause, and the derivative's netlist stays equivalent to release 2.3's patched RTL.

Ideas are judged on the same part of the window at zero delay and under delays.
The result is the whole window's, by the method of section Release 2.4, Power under delays, whose zero-delay run must give sign-off's figure within 1%.
The figure judged against the goal is sign-off's zero-delay figure plus what the method adds between its zero-delay and delayed runs of the same window (design review, release 3.1, S5), and the run record gives all three.
If three different, well-founded attempts miss the goal under delays, it stays listed with the best figure and its cause.

The breakdown (run record 40) puts 89% of the glitch power in the ripple of the lower ten bits of each lane's adder and in the drain and load multiplexer behind it, which passes the ripple on to the sum registers.
The lane's inputs arrive within about 40 ps of each other, so balancing the broadcast symbol can recover at most about 0.5 mW, and a wider carry network costs more at zero delay than it saves.
The fix is therefore the lane's own structure: a drain loads the sum through the adder's base input, with both terms and the pending carry forced to zero, so that the adder drives the registers directly and the multiplexer goes.
The rewritten lane is equivalent to release 2.3's lane.
The derivative is synthesized from a copy of that RTL with its lane patched, in its own build folder, so that releases 2.2 and 2.3 keep their netlists and their layouts.
Sign-off's design stays the patched RTL and its bench runs on the derivative's own synthesized and final netlists.
The flow's equivalence check proves the rewritten lane equal to release 2.3's lane, and the derivative's placed netlist, scan stitched, equal to its own RTL, which together prove the netlist equal to the patched RTL; sign-off's own check proves the final netlist equal to the synthesized one.
The checker leaves the proof of the placed netlist against the patched RTL in one step undecided (run record 46).

Clock start of the timed runs
-----------------------------

The harness starts the netlist's clock as a chip does after power-on.
It holds the netlist's clock pin low while ``rst_n`` is low until every net driven from ``scan_en`` and ``rst_n`` has settled, a time taken from the delay file's longest path from those ports at SS plus a margin.
The clock's enable changes only while the testbench's clock is low, so the first edge at the netlist is a whole testbench edge (design review, release 3.1, S4).
No net inside the netlist is forced or deposited.

- Each run counts the edges at the netlist's clock pin with ``rst_n`` low and fails below 16 (section Reset); the testbench's first reset lasts 20 edges (design review, release 3.1, S1).
- The project's own scan shift, capture and four-state runs start after the clock has started.
- Every timing check counts from the netlist's first edge, and none may be violated in any timed run of the three netlists.
- A copy of the harness whose clock starts at time 0 is a negative run that must fail for that reason.
- The timed runs keep their 60-minute share of ``make signoff``.

This replaces section Release 2.4's hold of the reset synchronizer's scan enable and its listing of the checks against the netlist's first edge.

The locked testbench checks that the ready and valid outputs are low from its own third edge in reset, which a netlist whose first edge is held back behind the testbench's cannot meet (run record 39).
The harness therefore holds the testbench's clock low over the same time, as a chip's clock source holds the block's neighbours as well as the block.
The testbench drives its time-0 values, reset among them, while its clock generator runs on underneath, so the first edge after the hold is a whole edge of its own period, and the testbench and the netlist count the same edges from the first.
The testbench's file and checks are unchanged, and no net inside the netlist is forced; the netlist's own clock enable stays, so that a hold of the testbench's clock that failed would show as the same miss and not as a pass.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Planned
     - Accepted
   * - Static drop at each rail's worst phase, both grades (SRAMs at 1.5 and 1.8 mW)
     - 2.7%
     - 3.0%
   * - Logic power at 1,200 MHz, zero delay (sign-off's power check)
     - 32.0 mW
     - 32.5 mW
   * - Logic power at 1,200 MHz under delays
     - 34.9 mW
     - 34.9 mW

Release 3.0's other budgets stand: both grades SIGNOFF PASS, setup at SS at 833 ps at least +25 ps in every class, hold met at FF, insertion at most 350 ps and skew within 80 ps at every corner, port registers within 30 ps of the mean arrival, cell area at most 7,350 um2, SLVT at most 28% of cells, every own check passing on the derivative and failing on its bad input, ``make signoff`` within 4 hours on eight cores, and CI within 20 minutes.

A miss of one of the project's own checks stands in ``signoff/pending`` under a key without a colon, with its figure, and in the README.
