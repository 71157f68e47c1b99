==========================
Guahayona-CE design review
==========================

The plan was reviewed against the requirements before design work started.
Concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across the abutment and the corners, the clock and power plans, and the design's own hazards.
Each fault that could be shown with a failing case is listed below with its fix and the run that covers it.
Findings R1 to R12 come from the review of the first plan, and S1 and S2 from a second review of the fixed plan.
Later sections keep the findings of verification (V) and of closure (L).
Runs named ``+test=...`` are runs of the testbench ``tb/guahayona_ce_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Instance 2 holds ``cfg_in_ready`` low while instance 1 forwards a 16-word packet. Instance 1 lowered its own ready only for its read replies, so with about five words in its registers the sixth word had nowhere to go.
     - high
     - Each in-stage is a skid buffer whose ready means only that it has room. Ready falls during reset, while the east neighbor holds the forward path and while a read reply waits.
     - ``+test=backpressure +seed=1``
   * - R2
     - ``SHIFT`` is written from 6 to 8 during burst N, and burst N+1 starts one cycle after the last capture read. With the copy at capture start the final drain used shift 8, so a sum of 1,000 gave 4 instead of 16, with no error flagged.
     - high
     - ``SHIFT`` and ``MODE`` are copied to shadow registers when the estimate starts, not when the capture starts.
     - ``+test=shadow``
   * - R3
     - Four instances with aligned bursts at 192 lanes. Plain round-robin gives the east port shares of 1/2, 1/4, 1/8 and 1/8, so instance 0 drains 0.125 words a cycle against the 0.158 it produces and takes 15,361 cycles a channel instead of 14,592.
     - medium
     - Weighted round-robin, with the upstream weight equal to the number of instances to the west, taken from ``strap_id``. Each instance then gets a quarter of a saturated east port.
     - ``+test=wrr``, with ``res_in`` saturated and ``strap_id`` from 0 to 3
   * - R4
     - A training write of 8 payload words is cut after word 5 by a neighbor's reset. Words 1 to 4 are already written as one 128-bit word, so the packet cannot be dropped whole.
     - medium
     - Completed register writes and training words stay, a partly gathered training word is discarded, and ``DROP_COUNT`` and ``STATUS.drop_seen`` rise.
     - ``+test=cut``
   * - R5
     - Rows in the 12 um channels are about 8 um long after the halos. The stock tap insertion skips rows under 14 um beside a macro, which left about 1,500 row segments of wrapper flops without a tap against the 30 um rule.
     - high
     - The floorplan script places a tap in each channel row segment.
     - early sign-off run on the placed design in CI, ``scripts/check_floorplan.py``
   * - R6
     - Clock wires of double width (0.064 um) on M6 and M7 are not in the width table, and the deck flags them as M6.W.3 and M7.W.3, which a stock block does not break.
     - medium
     - Non-default rule of minimum width and double spacing, or a width from the width table.
     - sign-off drc and routing checks on the routed design
   * - R7
     - The insertion plan of 130 + 110 + 110 = 350 ps uses the whole cap, and the 5% late derate makes it 367 ps. The 25 fF SRAM clock pins also load their leaves harder than flops.
     - medium
     - Plan 320 ps nominal (120, 100 and 100 ps), 336 ps with the derate, and measure with the derates on.
     - ``scripts/check_clock_tree.tcl`` at each corner, SRAM clock pins included
   * - R8
     - Gated lane flops pull the mean clock arrival late while the port registers at the edges are ungated. A tree within 80 ps of skew can still put an out-stage 60 ps early, outside the 30 ps window for port registers.
     - medium
     - Port registers are balanced on purpose and reported against the mean arrival.
     - sign-off clocks check, ``scripts/check_clock_tree.tcl``
   * - R9
     - Sizing the lane count to 50,000 cells can give any count from 104 to 184, which still needs two lag blocks. 128 lanes take 27,648 cycles a channel against 26,880 at 96.
     - low
     - Only 64, 96 and 192 lanes are used, and the planned size is corrected instead of padded.
     - ``+test=workload``, ``rx_channel_cycles`` against its goal of 26,880
   * - R10
     - The requirements give 322,560 cycles for an estimate, and the plan added a final drain of ``LANES`` cycles and the pipeline without giving the total.
     - low
     - The specification states both figures. The testbench measures the spacing of successive received channels.
     - ``+test=workload``, ``rx_channel_cycles``
   * - R11
     - In-stage, parse, forward and out-stage registers put a word on ``cfg_out`` in cycle 4, over the 3-cycle limit.
     - low
     - Both chains have three registers from port to port.
     - ``+test=workload``, ``cfg_pass_cycles`` and ``res_pass_cycles`` against their goal of 3
   * - R12
     - 16 chains of 410 flops (6,560) count only the storage table. Control, chains, scaler and drain bring the total to about 7,500.
     - low
     - 16 chains of about 470 flops; the built design has 9,309 flops in chains of 581 and 582.
     - ``make scan-shift`` (``tests/scan_shift_tb.sv``) through all 16 chains
   * - S1
     - ``SHIFT`` changes during estimate N and ``res_out_ready`` is held low at its end, so the credit interlock stalls the final drain. Burst N+1 completes its capture meanwhile, and with the estimate starting at capture complete the new shift was copied while the last taps of N still waited for the scaler.
     - high
     - An estimate starts only after the previous estimate's last tap has been written to tap memory.
     - ``+test=shadow``
   * - S2
     - Instance 1 is reset while it forwards packet A to instance 2, and loses the end of A's payload and the header of packet B. B's payload then reached instance 1 with no packet open and was forwarded, and instance 2, with A still open, took it as A's payload.
     - high
     - A word with ``first`` low that arrives with no packet open is discarded, not forwarded, and counted in ``DROP_COUNT``.
     - ``+test=reset +seed=2``

The review also recomputed the lane arithmetic, the 26,880-cycle schedule, the memory organizations and word counts, the SRAM sharing, the SRAM area and row width, the pins per edge, the SRAM read path, the lane loop, the group-to-lane path and the reset length.
It found no fault there, and no deadlock between the two chains.

Changes after the review
========================

The changes made to the plan while it was built were reviewed the same way, by working concrete cases through the RTL and the documents.
The changes were a command register in every lane, a third condition on the estimate start (room in the drain engine's two-entry queue), training writes discarded while computing as well as capturing, one read reply held in the configuration chain, clock-gated chain stages, the trunk and tree builder in place of the H-tree, and the IR feed model.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - ``MODE`` 0x00 with ``res_out_ready`` held low. After estimates A and B the specification started C once B's last tap was written, while the RTL also waits for a free entry of its two-entry queue, which A holds until its last tap leaves.
     - medium
     - The specification gives the two-entry queue and the third start condition.
     - document change; ``+test=shadow`` covers the held chain at full size
   * - C2
     - The interface note freed the queue entry when the oldest estimate's last tap had been "read out" of tap memory, while the RTL frees it when the result chain takes that tap. A SHIFT write in the gap would be expected in the wrong estimate.
     - medium
     - The interface note says "taken by the result chain", as the RTL does.
     - ``+test=queue``, with ``SHIFT`` written after 188 and after 191 of the oldest estimate's taps have left ``res_out``
   * - C3
     - Gating the chain stages put ``cfg_in_valid``, ``res_in_valid``, ``cfg_out_ready`` and ``res_out_ready`` on clock-gate enables clocked 28 to 68 ps ahead of the mean arrival at SS, outside the 30 ps port-register window and unseen by the clock check. On ``res_out_ready`` our own share grew to about 326 of its 350 ps.
     - low
     - The chain port registers run on the free clock again, as the plan had them.
     - sign-off clocks and sdc checks; ``make check-clock-tree``; ``make check-views``
   * - C4
     - The specification still gave the H-tree, its non-default rule, ungated port registers and a three-deep command pipeline in one place.
     - low
     - The specification describes the design as built.
     - document change

The lane command register (head sample and drain strobe aligned, stalls, reset), the training-write rule, the single read reply (the R1 case, order and the 3-cycle pass-through), the trunk and tree (insertion, skew and the SRAM hookup) and the IR feed points were worked through and held.

Findings from verification
==========================

The testbench and coverage runs after RTL freeze found the following, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The interface note kept a training word written "in the same cycle as an accepted frame start", a cycle that is not visible at the ports. A write whose last word is taken at ``cfg_in`` in the same cycle as the frame start on ``smp_frame`` is discarded with ``STATUS.train_error``, because configuration acts on it one cycle later than the sample input acts on the frame start.
     - low
     - The interface note gives the rule in port cycles. Both outcomes are safe, because a discarded word always sets ``train_error``.
     - ``+test=meet``, last word taken 2 and 1 cycles before, in the cycle of and 1 cycle after the frame start, against model case 1
   * - V2
     - With ``strap_id`` 15 the note both consumed a packet addressed to the instance without forwarding it and forwarded every broadcast. The RTL consumes once and forwards, and the testbench's own parser model dropped the forward.
     - low
     - The interface note says that an instance strapped to 15 has no address of its own, and the parser model forwards every broadcast.
     - ``+test=strap15``
   * - V3
     - The note did not say whether a read with payload still due counts as cut when a header arrives, or whether a write opened by that header can show in a reply that still waits for the result chain.
     - low
     - The interface note states both: the read counts as cut, and the header waits behind the reply.
     - ``+test=meet``, with 0 to 3 replies ahead and behind held taps of model case 0
   * - V4
     - Coverage leaves the ``default`` arm of the reply sequence in ``rtl/ce_reply.sv`` (lines 96 and 97) unreached. ``phase`` has three bits for five states, reset sets it to ``IDLE``, and every other assignment writes one of the five named states, so codes 5 to 7 can only be present before the first reset or after a scan shift, never in functional operation.
     - low
     - None in the frozen RTL. The arm is dead code that only returns an unreset code to ``IDLE``, which reset does anyway, so a later RTL change can remove it with no change at the ports.
     - sign-off coverage, 601 of 603 lines and 276 of 277 branches; no run can reach it


Findings from closure
=====================

A reading of the signed-off layout as its owner found the following after RTL freeze, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The flow derived the die from utilization and aspect ratio, so any later netlist would have moved the outline, the pins and the SRAM row after freeze.
     - medium
     - The die and core boxes are set from the frozen figures (specification, Size), and the floorplan check holds the floorplan, placed and final layouts to them.
     - ``make check-floorplan-fails`` (outline moved by 0.54 um); sign-off's die-area goal
   * - L2
     - The specification put the lanes in a loop around the control cluster with the group registers at their centroids, but no script placed them. The placer made the loop mirrored, around the group registers, with the group registers 9 to 51 um off their centroids.
     - low
     - The specification describes the placer's arrangement. The plan's arrangement, imposed by regions, lengthened the wire by 11% and was not kept.
     - ``make lane-groups``; run record 06
   * - L3
     - The chain stages stood near the center and 40 to 85 um from the east edge, so our side of the chain paths across the abutment reached 428 ps (``cfg_out_ready``) against the 350 ps share, while sign-off, which allows our side 620 ps, passed.
     - medium
     - Regions hold each stage at its edge, and the flow repairs the chain ports against 620 ps of outside delay.
     - ``make row-timing`` and ``make row-timing-fails``; run record 07
   * - L4
     - The hand-off constraints sourced a helper of the sign-off command from a path on this machine, which chip integration does not have.
     - medium
     - The hand-off constraints are generated with every budget as a number against ``clk`` for each corner.
     - ``make check-handoff-sdc`` and ``make check-handoff-sdc-fails``
   * - L5
     - Hold repair added 6,576 buffers, 11.6% of the placed cells: 3,513 in front of SRAM inputs clocked with their launching registers, and 2,374 on scan hops between leaves of the tree.
     - low
     - Each SRAM is clocked one buffer early, and the chains are reordered by clock net after the tree.
     - ``make path-tables``; run record 07

The fixes of L3 and L5 change the clock and the layout, so they were worked through in turn.
The early SRAM clock takes one buffer delay from the SRAM write and address paths, which had over 200 ps of setup slack at SS, and gives it to the read paths; with the SRAMs counted, skew rises from 31 to about 50 ps at SS, within the 80 ps limit.
The reordered chains keep their flops, lengths and ports, so the scan shift run holds as before, and every chain's order is written again for it.
The tighter chain budget in the flow changes no sign-off constraint, and the row timing reads our side from the views.

Findings after release 1.0
==========================

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - After reset, ``cfg_out_first`` stays unknown until the first word leaves, because the out-stage's data register carries it and has no reset. The east neighbor reads it as ``cfg_in_first``, so a four-state simulation of the row sees X on ``cfg_in_first`` of instances 1 to 3. Release 1.0's four-state check judged the flag with the data outputs and passed.
     - medium
     - Release 1.1 shows the flag only with valid, one AND gate in the configuration chain, made as an ECO on release 1.0's routed database. The interface note gives the rule, and the four-state check and the testbench judge ``cfg_out_first`` as a control output.
     - ``make x-reset`` on the ECO's netlist, ``make eco-x-reset-fails`` (release 1.0's netlist fails in reset cycle 3), the testbench's port check in every run, sign-off's fault ``release_1_0_flag``; run record 10

The fix of E1 was worked through as the earlier ones.
It changes no register, so equivalence pairs every register as before, and the scan chains and the clock tree are untouched.
The gate adds 43 ps to our side of ``cfg_out_first`` at SS, which stays within its 350 ps share, and its second input adds 13 ps to ``cfg_out_valid``.
The neighbor's parser reads the flag only with valid, so instances of both releases work in one row.

Findings for release 2.0, the 1,200 MHz grade
=============================================

G1 to G5 are the plan's review of the grade.
G6 to G8 come from a second review of the two microarchitecture changes of specification section Release 2.0 (the split lane add and the registered rounding constant), which worked from the requirements and the changed plan only and confirmed its cases in simulation.
That review ran a bench of its own on the lane array and scaler (1,280,448 lane checks of sum + carry x 2^10 against an integer reference, with stalls, extreme samples, the drain ring and a shift change between passes, and 768 taps, with no error) and the testbench at 0.833 ns, and found no fault in the arithmetic, the schedule, reset or timing.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - 5,227 of 53,334 cells are SLVT, so about 9,700 more fit under 28%, while the whole lane loop in SLVT is at least 3 x 40 x 96 = 11,520 cells.
     - medium
     - No SLVT is put on the loop by rule; the split add closes it, and the flow's repair and the closing ECO swap only cells that paths name.
     - the SLVT share of ``make check-final`` and of the floorplan check at placement
   * - G2
     - Resolving a split or carry-save sum in the lanes before the drain makes a pass 1,121 cycles, 26,904 a channel against 26,880.
     - medium
     - The pending carry drains with its sum and is resolved in the scaler's capture stage, which held no logic, so no cycle is added.
     - ``bench_rx_channel_cycles`` (26,880) and the reset runs of the testbench
   * - G3
     - The shift setting into the rounding add, +127.7 ps at 1.0 ns, scales to about -39 ps at 0.833 ns, and a carry resolution in that stage would make it worse.
     - medium
     - The rounding constant is registered; the carry is resolved in the capture stage ahead of the rounding.
     - the control class in the path tables of the first placement and global route (run record 12) and of the release run
   * - G4
     - 620 ps of outside delay for chain-port repair at 0.833 ns leaves our side 183 ps, and the first global route at 833 ps missed by up to 147.2 ps on the chain ports.
     - medium
     - The outside delay for repair is the period less 350 ps less 30 ps, 453 ps at 833 ps, computed in the flow's constraints.
     - ``make row-timing`` at 0.833 ns and the chain-port class of the path tables
   * - G5
     - 1.5 mW a macro is the figure at 1,000 MHz; at 1,200 MHz the same access energy gives 1.8 mW.
     - low
     - The grade's limits take 1.8 mW a macro.
     - sign-off's ir check of ``guahayona_ce_1200``
   * - G6
     - The constant register was 20 bits, of which bits 19 to 15 are always 0, and synthesis keeps every register, so five flops served no function; the specification also gave four flops a lane for the pending carries, 384 and not 192.
     - low
     - The register holds 15 bits (2^14 at most), and the specification gives two flops a lane and 207 added flops.
     - the flop count of synthesis and the scan chain lengths of the placed design
   * - G7
     - The path tables filed a path as lane accumulate only when it ended at a sum register, so the split loop's end at ``carry_i`` and ``carry_q`` fell into lane control and could hide the loop's worst slack.
     - low
     - The class takes ``sum_*`` and ``carry_*`` endpoints.
     - the path tables of every run from run record 13 on
   * - G8
     - The plan's grade section said the taps reach tap memory a cycle later, the changed plan kept the count, and the pass schedule spoke of drain commands of the first pass, which the sequencer never issues.
     - low
     - The specification gives the unchanged count (8 cycles from the last drain command to tap memory) once and says the first pass issues no drain command.
     - the tap timing of the testbench's workload run

Findings for release 2.1, power recovery
========================================

P1 to P5 are the plan's review of its power recovery section.
W1 to W3 come from a second review of the changes of specification section Release 2.1, which worked from the requirements and the changed plan only, while the plan still held clock gates per lane group beside the offset-binary lane terms.
That review modelled the lane accumulation in offset binary against the signed one and the taps against the reference rule at every shift setting, on 25 edge cases (all samples -128 or 127, all or no negations) and random passes, and walked the hand-over of the held negation counts through stalls of up to 3,000 cycles, a stall on every drain word, the final drain, back-to-back estimates and resets in every phase, with no error, while deliberately wrong variants failed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A lane command copy has no reset and is cleared by the idle commands of the 16-cycle reset. A per-lane enable "new command differs from the copy" is unknown while the copy is, so in a four-state run the gate never opens and the copy and the taps stay unknown.
     - high
     - A gated copy would take its change bit from the command root and hold its gate open in reset. Release 2.1 gates no copy (specification, Release 2.1, Not built), so every copy still loads in every cycle and the flush is release 2.0's.
     - ``make x-reset`` on the final netlist and the reset runs of sign-off's gate-level runs, at 16 cycles
   * - P2
     - The symbol changes in about three cycles of four, so a gate on the whole six-bit copy is open 69% of the time, saves about what one gate a lane costs and adds about 960 cells.
     - medium
     - Only shift, accumulate, first and drain were worth gating: 384 flops of clock pins, about 0.3 mW by run record 16, against 8 gates, a seventh command bit through 11 registers of the command tree and the reset flush. Not built.
     - the command copies' clock pins in run record 16 and the specification's list of what was not built
   * - P3
     - A gate on the SRAM clock in the wrapper brings the SRAM clock back to the flop level and costs about 15 ps of hold at FF on every SRAM input, for 0.12 mW of logic power.
     - medium
     - Not built: the SRAM figure stays apart as an estimate, reported per macro with its access duty, and the early SRAM clock stays.
     - the SRAM hold buffers in the hold table of run records 16 and 18, and the SRAM arrivals of ``make check-clock-tree`` at SS, TT and FF
   * - P4
     - 45,110 + 1,766 + 3,283 + 260 = 50,419, not 51,311, so 892 placed cells were not itemized, and every candidate adds cells.
     - medium
     - The budget is cell area (8,130.4 um2), and the stage table of added cells itemizes every placed cell (synthesis, port buffers, repair, scan enable tree, clock tree, hold); the 892 are 417 port buffers, 592 in the scan enable tree, less the 117 cells that the layout's repair took out of synthesis's netlist.
     - the stage table in run records 16, 17 and 18, and ``cell_area_um2`` of sign-off
   * - P5
     - The sample inputs' setup is the worst class at +37.0 ps; each picosecond more of FF insertion at their registers needs about one more of hold delay and costs about 2.1 of setup at SS, so the +25 ps floor breaks at about 6 ps.
     - medium
     - The tree stays SLVT, and the sample input registers keep release 2.0's mean late arrival at FF (166.5 ps) within 5 ps. The clock gates per lane group moved it 5.6 and 6.9 ps in two builds and were dropped.
     - ``make check-clock-tree`` (its ``samples`` and ``tree vt`` lines, and ``check-clock-tree-fails`` on a reference 10 ps away) and the sample input class of the path tables
   * - W1
     - A gate per lane group drives 504 or 192 flops through a tree of its own, at least one buffer level below it (about 25 ps at SS, 14 ps at FF). The gated lane flops are most of the flops, so the mean arrival, from which the port budgets count, moves with them, and the sample input registers end either off the mean or about 8 ps later at FF, over the 5 ps of P5.
     - medium
     - The group gates are not built. Laid out, they moved the sample input registers 5.6 and 6.9 ps at FF (run record 17); release 2.1 keeps release 2.0's lane gates.
     - ``make check-clock-tree`` at FF (the ``samples`` line) and run record 17
   * - W2
     - Sections outside the new one still gave release 2.0's adder (the +1 of a negation and the carry-save pair in the upper half), its flop count and chain lengths (9,516, 594 or 595), and the new section said both that the carry-save stage is gone and that half of it is.
     - low
     - The lane arithmetic, scan and key path sections give release 2.1's adder, 9,579 flops and chains of 598 or 599, and the new section says that the lower half still adds three operands.
     - ``make scan-shift`` on the final netlist (chain lengths) and the flop count of synthesis
   * - W3
     - The plan asks for each candidate's cell, area and power cost before it is chosen, and the section gave none.
     - low
     - Each change was built to a routed layout and judged by sign-off's power check before it was chosen, and the specification gives the cost of the offset-binary terms (about 6,800 fewer cells, 1,076 um2 less, 36.77 to 31.55 mW) and the measured saving of the group gates.
     - run record 17

Findings for releases 2.2 and 2.3, spare base and metal-only ECO
================================================================

E1 to E5 are the plan's review of its section on the spare base and the metal-only ECO.
That review worked from the requirements and the plan only, through the spare flop, the change's logic, the tests, the frozen table, the chains and the budgets, and recomputed the budgets (896 spare cells, 1.98% of 45,170; about 7,238 um2 against the 7,350 um2 cap; 0.054 mW of spare clock pins at 1,200 MHz).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The saturation mux's select is computed from the scaler's data registers in every cycle, taps or not. After power-up it runs on random sums, and after a clamped last tap it stays high, so a set term taken from it alone sets the bit without a tap and keeps a clear while idle from ever taking effect. At exactly 32,767 and -32,768 the select is free, since both mux inputs are equal.
     - high
     - The set is the overflow of the shifted value (bits 19 to 15 not all equal) ANDed with ``rounded_valid``, the scaler's valid for the tap being written. The layout's own fits nets are tapped only after the equivalence checker has proved each equal to the RTL's test, which also fixes their value at the two limits.
     - ``make eco-taps-proof`` (every tapped net against its RTL signal, before routing); the patched testbench's reads after power-up in ``+test=reset`` (also from three random start states), the clears while idle after a clamped last tap and the exact-limit taps in ``+test=interface``, and the reset in mid-estimate; ``make eco-equiv`` and the ECO configurations' equiv and rtl checks
   * - E2
     - In release 2.2 ``STATUS`` bit 11 and ``ID`` bits 23:16 are constant 0, and synthesis folded them into the read data's logic. A change of the sticky flop's cone alone leaves bit 11 reading 0 after a clamp and ``ID`` reading revision 0.
     - medium-high
     - The change covers the cone of every register whose next state changes: the sticky flop, and the reply's registered read data bits 11 and 16, whose D gains the ``STATUS`` and ``ID`` read selects. Spare gates near the register file were counted against the change before the script was written: 20 groups in the control cluster, 40 NOR2 for the 5 that the change needs.
     - every ``STATUS`` read of the patched testbench, against its model, and every ``ID`` read, which expects revision 1; sign-off's fault ``release_2_2_status``; the ECO configurations' equiv check against synthesis of the patched RTL
   * - E3
     - A netlist that clears bit 11 on any ``STATUS`` write, on a write of 1 to bit 10 or on a write of 0 to bit 11 passes a test list without those writes, and the set-and-clear rule is defined in internal cycles that a testbench cannot aim at from the ports.
     - medium
     - The specification (Release 2.3, Cycles at the ports) gives the set edge of every tap and the effect edge of a register write from port events, and the tests write 0x700, 0x000 and 0xFFFFF7FF while the bit is set and 0x800 while idle, and sweep a clearing write from S - 3 to S + 1 around the set edge S.
     - ``+test=interface`` and ``+test=meet`` of the patched testbench; sign-off's mutants on the patched RTL, with no survivor in the new logic in the default draw and in draws 2 to 4
   * - E4
     - Release 2.3 asked only for SIGNOFF PASS, while the change gives a spare flop a new D cone and new QN loads that the scan shift run and the four-state run see, and the plan's own per-layer GDS comparison repeats what sign-off's [frozen] table judges.
     - medium
     - ``make signoff`` runs every own check of the project on the changed database too (``VARIANT=eco``), in both grades, and the GDS comparison is dropped: the masks of the change are the layers that the [frozen] table does not keep.
     - the own checks of the ECO variant in ``make signoff`` and sign-off's frozen check of both ECO configurations
   * - E5
     - Spares stitched into the nearest chain put the 20 control-cluster spares and the 12 strip spares on the few chains that cross those areas, so lengths spread from about 601 to 608 and an odd gain changes a chain's inversion.
     - low to medium
     - The spares go in before the chains are stitched, and the chains are stitched by location with them, 602 or 603 flops each.
     - the placed-design check (chain lengths and every spare flop in a chain, on the placed and the final layout) and ``make scan-shift`` through every chain

Findings for release 2.4, timed gate-level simulation
=====================================================

T1 to T4 are the plan's review of its section on timed gate-level simulation.
That review worked from the requirements and the plan only, looking for timed runs that give a wrong verdict or cannot run as written.
Run records 26 to 30 hold the runs named below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The open timer writes each delay as minimum and maximum and leaves the typical field empty unless asked. A run that reads the empty field annotates nothing, keeps the models' zero delays and passes, and the TT power figure from its activity then holds no glitches.
     - high
     - Every field is written (the timer's typical is the mean of minimum and maximum). Each run names its field (maximum at SS, typical at TT, minimum at FF) and negative check limits act as the standard gives them. A run fails when the simulator's count of matched cells and of applied IOPATH, INTERCONNECT and timing check entries differs from the file's, when an empty field is not one the file itself leaves empty, or when the simulated clock arrival at one register of each port group is more than 5 ps from the timer's arrival without derates.
     - the log check of every timed run (``tools/check_timed_run.py``), with the counts and the eight arrivals in each verdict; the power record compares the timed figure with sign-off's zero-delay one
   * - T2
     - The negative runs sized on sign-off's slack, which carries 30 ps of setup uncertainty, 5% derates and 10 ps of hold uncertainty that the delay file does not, leave the simulated paths with margin, so a run that must fail passes.
     - high
     - Both are sized from the timer without derates and uncertainty and with the library's negative limits, as the simulator applies them: the lane loop reads +118.0 ps at 833 ps there, against +48.4 ps in sign-off, so the setup run uses 680 ps (-35.0 ps); the hold path into lane 29's sum bit 15 has 44.958 ps and is cut by 54.958 ps.
     - the negative runs of ``make timed`` on release 2.3's netlist, each judged by ``scripts/check_negative_run.py`` against the timer's endpoints
   * - T3
     - The kit's models are RVT only, so the simulated copy renames the LVT and SLVT cells while the delay file keeps their names, and the clock tree, all SLVT, would run unannotated, its capture edge about 200 ps early at SS. A harness that took the block's name would also rename the netlist's top, whose cell entry holds every wire delay.
     - high
     - One script renames the netlist's cells and the delay file's cell types with the same rule. The harness is compiled into a library of its own and a configuration places it at the testbench's ``dut`` with the netlist, under its own top name, below it.
     - the annotation counts and the clock arrivals of T1 in every timed run: every cell entry matched, no cell type mismatch, arrivals within 0.1 ps of the timer
   * - T4
     - A harness that samples each output once at its required time passes an out-stage whose early clock branch changes a chain output before the neighbor's capture edge, and the straps, which settle in reset in every run, pass at any delay.
     - medium
     - The harness checks that every output keeps the value it sampled from its required time until 10 ps after the next edge's mean arrival, at every corner. The straps' bound is left to sign-off, and the specification says so.
     - the output window check in every timed run, and the negative run without the harness at FF

Findings for release 3.0, the compact derivative
================================================

D1 to D4 are the plan's review of its section on the compact derivative.
That review worked from the requirements and the plan only, through the outline, the SRAM row, the spare points, the taps, the pins, the grid, the tree and the build, and recomputed the budgets.
It found the north band able to hold about 69% even with every cell in it, the row inside the core, enough pin room on the shorter west and east edges and under the capture channels, the farthest sink about 383 um from the clock pin against 417 um, an IR drop of about 1.9% on average and 2.25% in the band (an estimate, to be measured), and chain timing across four derivatives sound.
Its estimate of ``make signoff`` at about 204 minutes in series led the plan to a 4-hour budget with the derivative's layout built beside release 2.2's.
Run record 32 holds the measurement of the band, and run records 33 to 35 the first placement, closure and the release run of the derivative.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - By release 1.0's measure the derivative starts at (6,500 + 14,044.8) / 32,665 = 62.9%, and no outline 15% smaller can start at the specification's 54% with the same function and SRAMs.
     - not a fault of the plan
     - Decision: the 54% binds the specification's block, whose outline stays frozen in releases 2.2 and 2.3 and is rebuilt by every ``make signoff``. The derivative is a second product whose outline is its own requirement, 65% of release 2.2's placed cells and the SRAMs, derived in the specification (section Release 3.0, Outline) and held by the die area goal of its locked limits.
     - the floorplan check, which holds each variant's die and core to its own derivation (release 2.2 at 54%, the derivative at 65%) and is seen failing on each variant's bad input; sign-off's die area goal of ``guahayona_ce_compact`` and ``guahayona_ce_compact_1200`` (run records 33 and 35)
   * - D2
     - The outline's height shrinks by 0.92 but the north band by 0.79 (52.78 to 41.44 um above the row and its halo at 88.16 um), so release 2.2's spare points scaled by the outline put the lowest rows, those of the control cluster and the lane band beside it, on the SRAMs or their halo. Legalization then scatters those groups, and the chains are stitched around misplaced flops.
     - high
     - Under the derivative's setting only, the points are derived from the band, found by query from the SRAM tops plus halo to the core top, and the control-cluster groups from the cluster's placed box after global placement, kept inside the band. The points are written beside the placed database, and the placed-design check fails a group whose point or cells lie in a halo or a pair gap, or whose cells stand more than 8 um from its point (at the first placement the strip groups stood 6.0 um off, as in release 2.2).
     - the placed-design check on the derivative's placed and final layouts, and on its bad input with a group moved into a halo (run records 33 and 35)
   * - D3
     - (255.528 - 243.124) / 2 less 2 um of halo leaves 4.2 um of rows at each end of the SRAM row, against 15.4 um in release 2.2. The tap step leaves row pieces under 14 um beside a macro without a tap, some 319 at each end, which breaks the 30 um tap rule.
     - high
     - The floorplan script already puts a tap at each end of every row piece that the tap step leaves without one, as it does for the channel rows (R5), so every end-gap row is tapped and the end gaps stay open to cells. The clock trunk runs north in the west end gap.
     - sign-off's early run on the derivative's placed design in CI, which judges the tap rule, and the placed-design check counting row pieces without a tap, seen failing on a copy with the taps of one end-gap row removed (run record 33)
   * - D4
     - Release 2.3 maps its change by hand onto named spare gates, and its [frozen] start is the rebuilt release 2.2 database. A spare that a shared script changed for D2 or D3 moved in release 2.2 would therefore not show in the frozen check, and the change would be routed to gates that are no longer where it was mapped.
     - high
     - Every new behaviour of a shared script is selected by the derivative's settings only, with release 2.2's result as the default.
     - release 2.2's netlist, final DEF and LEF rebuilt after the change compared with those rebuilt before it, and equal; release 2.3's two configurations passing in the same ``make signoff`` (run records 33 and 35)

Findings for release 3.1, the derivative with margin
====================================================

S1 to S5 are the plan's review of its section on release 3.1, and are not the S1 and S2 of the second review above.
That review worked from the requirements and the plan only, through the phases of the chip's straps, the reset and the first clock edge, and the power method.
It found three feed rows over the die for most phases, worst distances of about 35 um to the band's top and 41 um to either core edge, twelve coarse steps a period, the glitch sum (3.07 mW), the 2.7% and 3.0% budgets and the negative run with the clock from time 0 sound, and did not recompute the timed runs' 60-minute share.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - If the testbench held ``rst_n`` low for exactly 16 edges from time 0, holding the netlist's clock for about 1 ns would leave it 14 or 15 edges of reset, and stretching ``rst_n`` in the harness would move every later event by a cycle.
     - not a fault of the plan
     - Decision: the locked testbench's first reset lasts 20 edges, 4 before the straps are set and 16 after, so a hold of up to four edges leaves the specification's 16. Each run counts the edges at the netlist's clock pin with ``rst_n`` low and fails below 16.
     - every timed run counts the edges at the netlist's clock pin with ``rst_n`` low in the first reset: 18 or 19 in the functional and four-state runs, 21 in the scan runs, on all three netlists, and the four-state run without its start cycles fails with 15 (run record 39). The decision missed the locked testbench's check that the readys and valids are low from its own third edge, which a netlist clock held behind the testbench's always fails; the harness now holds the testbench's clock with the netlist's, so both count the same edges, 20 of first reset in every functional run, and every timed run of the three netlists passes (run record 43)
   * - S2
     - Moving both rails' points together keeps them 21.6 um apart, so at VSS's worst phase VDD has a row near the band and at a rail's worst for the south edge the SRAMs' south end is 41 um from a row. Sign-off fed at one phase leaves the other rail, or the other end, unjudged.
     - medium
     - Each rail's drop is analyzed on its own, each has its own worst phase from the sweep, and the sign-off configurations feed each rail at its own worst phase.
     - the phase table of both rails in both grades on release 3.0's and release 2.2's layouts (run record 38) and on the derivative's new layout, whose worst phases (VDD 0.019 um, VSS 21.619 um) feed its two sign-off configurations, both SIGNOFF PASS (run record 41), and on the layout released as 3.1, with the same worst phases, in release 3.1's release run (run records 42 and 44)
   * - S3
     - The M7 straps end at the core (2.151 to 129.609 um), so a rail whose rows fall at 1.0, 44.2, 87.4 and 130.6 um is fed by two rows only, and a 3.6 um step through release 2.2's phase steps over the 2.14 um window in which this happens.
     - medium
     - Feed rows are counted over the straps as drawn, and the sweep adds the phases at which a row lies on either end of the M7 straps, and those 0.01 um past each end.
     - the phases on each end of the M7 straps and 0.01 um past them in every sweep; the two-row window is each rail's worst on both derivative layouts, and run record 41 gives the points of one such phase
   * - S4
     - At 1,200 MHz the testbench's clock is high from 0.833 to 1.250 ns, and a hold that ends at 1.20 ns gives the netlist a 50 ps pulse, which parts of the tree pass and others filter, and which fails the pulse-width checks and the arrival comparison.
     - medium
     - The enable of the netlist's clock changes only while the testbench's clock is low, so the first edge is a whole testbench edge.
     - the harness's enable register, which changes only while ``clk`` is low; every timed run judged from the netlist's first edge with no exemption, no timing check violated in 72 runs, and the clock arrival within 0.1 ps of the timer's at every edge (run record 39)
   * - S5
     - The method is held within 1% (0.32 mW) of sign-off's zero-delay 32.47 mW, so a method that reads 32.15 mW passes, and its 34.89 mW under delays meets the goal while sign-off's scale gives 32.47 + (34.89 - 32.15) = 35.21 mW.
     - low
     - The figure judged against the goal is sign-off's zero-delay figure plus what the method adds between its zero-delay and delayed runs of the same window.
     - the power record of the derivative's new layout, which gives the method's zero-delay and delayed figures, sign-off's figure and the sum (run record 41, 35.18 mW), and that of the layout released as 3.1 (run record 42: 31.03 + 2.30 = 33.34 mW)
