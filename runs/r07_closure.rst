===================================================
Run 07: hold buffers, chain stages and final paths
===================================================

The layout of commit f28f0b6 (run record 05) passed sign-off, and a reading of it as its owner found two things to fix: hold repair had added 6,576 buffers, and our side of the chain paths across the abutment exceeded its 350 ps share.
The final layout is that of commit b1db296, which the release rebuilds unchanged, and every figure after the fixes comes from ``make signoff`` there.

Hold buffers
============

``make path-tables`` counts the cells that each stage adds and follows every hold buffer through buffers and inverters to the pin it delays.
On the f28f0b6 layout, 3,513 hold buffers stood in front of SRAM inputs and 2,374 on scan inputs.

- Every SRAM input needs 50 ps of hold (estimate), and each SRAM was clocked by a twin of its neighboring leaf buffer, together with the registers that drive it.
  Its write and address paths had over 200 ps of setup slack at SS, so the twin now hangs one level higher in the tree and clocks the SRAM one buffer early.
- The chains were stitched by location before the tree existed, and 5,660 of the 9,293 hops crossed between clock nets, each carrying the skew of two leaves into a hold check with no logic in it.
  After the tree, each chain now keeps its flops and visits the flops of one clock net in a row, which leaves 552 crossings.

.. list-table::
   :header-rows: 1

   * - Hold buffers, by the pin delayed
     - f28f0b6
     - b1db296
   * - SRAM input
     - 3,513
     - 1,532
   * - Scan input of a flop
     - 2,374
     - 509
   * - Sample input register
     - 555
     - 568
   * - Other register or gate
     - 137
     - 506
   * - Chain port register
     - 8
     - 8
   * - Placed cells in all
     - 56,595
     - 53,334

Chain stages
============

``make row-timing`` times rows of two and four instances from the hand-off views (doc/integration.rst).
On the layout of commit d371142, identical to f28f0b6's, our side of the ready paths reached 375 to 428 ps and of both valids 357 and 379 ps, against the 350 ps share, while every boundary still closed.
The placer had put the in-stages near the center and the out-stages 40 to 85 um from the east edge.

- Inclusive regions now hold each chain stage, with the flat cells that feed only its registers, to a 10 um strip at its edge beside its pins.
  ``res_in_valid`` then still took 408 ps: 85 ps of hold buffers at the pin and a fanout of 128 enables, which repair left alone because sign-off's constraints allow our side 620 ps.
- The flow now repairs the chain ports against 620 ps of outside delay, which leaves our side 350 ps, and sign-off keeps the 350 ps budgets of the specification.

.. list-table:: Worst bit of each chain signal at SS, hold at FF, row of four, no skew between instances
   :header-rows: 1

   * - Path
     - Launch side (ps)
     - Receiving side (ps)
     - Setup slack at SS (ps)
     - Hold slack at FF (ps)
   * - cfg_out_data to cfg_in_data
     - 188.4
     - 298.2
     - 490.4
     - 86.5
   * - cfg_out_first to cfg_in_first
     - 167.9
     - 287.8
     - 514.3
     - 86.9
   * - cfg_out_valid to cfg_in_valid
     - 163.8
     - 288.3
     - 517.9
     - 91.0
   * - res_out_data to res_in_data
     - 196.7
     - 303.6
     - 491.1
     - 84.6
   * - res_out_valid to res_in_valid
     - 181.5
     - 306.0
     - 482.5
     - 95.2
   * - cfg_in_ready to cfg_out_ready
     - 202.6
     - 272.2
     - 495.2
     - 102.8
   * - res_in_ready to res_out_ready
     - 205.9
     - 279.8
     - 484.4
     - 104.8

Every side is within 306 ps, each boundary has 482.5 ps of setup slack and 84.6 ps of hold slack, and the row tolerates 84.6 ps of skew between instances, against 428 ps, 166.8 ps, 91.4 ps and 91.4 ps before.

Before and after
================

Sign-off figures, except the clock tree and row rows, which come from ``make check-clock-tree`` and ``make row-timing``.

.. list-table::
   :header-rows: 1

   * - Figure
     - f28f0b6
     - b1db296
   * - Setup slack, func, SS (ps)
     - +43.6
     - +24.5
   * - Hold slack, FF (ps)
     - +10.5
     - +10.2
   * - Setup slack, shift, SS (ps)
     - +180.1
     - +133.8
   * - Insertion, SS / TT / FF (ps)
     - 271 / 212 / 182
     - 265 / 208 / 179
   * - Skew with SRAMs, SS / TT / FF (ps)
     - 31 / 25 / 24
     - 42 / 31 / 27
   * - Port registers from the mean, worst corner (ps)
     - 8.8
     - 6.0
   * - Placed cells, cell area (um2)
     - 56,595, 8,446
     - 53,334, 8,156
   * - Routed wire (um)
     - 305,910
     - 322,002
   * - Power, workload (mW)
     - 73.7
     - 73.5
   * - IR drop (%)
     - 1.43
     - 1.26
   * - Our side of the chain paths, worst (ps)
     - 428
     - 306

Setup fell from +43.6 to +24.5 ps at one endpoint: lane 66's ``sum_i[19]`` carries a 36 ps hold buffer at its D pin, which protects the drain hop from lane 67's ``sum_i[19]`` (+27.8 ps of hold at FF with the buffer).
The next endpoint has +40.7 ps.
The chain stages at the edges lengthen the wire from them to the lanes and the center, which the 5% more wire shows.

Final paths
===========

``make path-tables`` lists the worst endpoints of the sign-off run from its timing tables, with the class of each path.

.. code-block:: text

   func, setup at SS, the 10 worst endpoints
      +24.5  lane accumulate      lane[66].lane_command[4]/QN -> lane[66].sum_i[19]/D
      +40.7  lane accumulate      lane[7].lane_command[5]/QN -> lane[7].sum_i[18]/D
      +41.1  lane accumulate      lane[60].lane_command[5]/QN -> lane[60].sum_i[19]/D
      +41.5  lane accumulate      lane[60].lane_command[5]/QN -> lane[60].sum_i[18]/D
      +42.4  lane accumulate      lane[62].lane_command[5]/QN -> lane[62].sum_i[18]/D
      +42.5  lane accumulate      lane[31].lane_command[4]/QN -> lane[31].sum_q[18]/D
      +42.7  lane accumulate      lane[6].lane_command[5]/QN -> lane[6].sum_i[19]/D
      +43.9  lane accumulate      lane[61].lane_command[5]/QN -> lane[61].sum_q[18]/D
      +44.1  lane accumulate      lane[13].lane_command[4]/QN -> lane[13].sum_q[19]/D
      +44.3  lane accumulate      lane[13].lane_command[4]/QN -> lane[13].sum_q[18]/D
   
   func, hold at FF, the 10 worst endpoints
      +10.2  SRAM write           u_core.u_tap_store.g_gather[1].tap[19]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[51]
      +10.6  SRAM write           u_core.u_tap_store.g_gather[0].tap[17]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[17]
      +10.9  SRAM write           u_core.u_tap_store.g_gather[0].tap[8]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[8]
      +11.2  SRAM write           u_core.u_tap_store.g_gather[1].tap[17]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[49]
      +11.2  scan chain           u_core.u_sample_in.in_data[120]/QN -> u_core.u_feed.g_buffer[1].entry[29]/SI
      +11.5  SRAM write           u_core.u_tap_store.g_gather[0].tap[6]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[6]
      +11.6  SRAM write           u_core.u_tap_store.g_gather[1].tap[26]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[58]
      +11.6  SRAM write           u_core.u_tap_store.g_gather[1].tap[24]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[56]
      +11.7  SRAM write           u_core.u_tap_store.g_gather[1].tap[16]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[48]
      +11.8  SRAM write           u_core.u_tap_store.g_gather[1].tap[25]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[57]
   
   shift, setup at SS, the 5 worst endpoints
     +133.8  straps               strap_id[1] -> u_regs.overrun_count[13]/D
     +135.1  straps               strap_id[1] -> u_regs.drop_count[13]/D
     +138.0  straps               strap_id[1] -> u_regs.drop_count[14]/D
     +139.4  straps               strap_id[1] -> u_regs.drop_count[8]/D
     +143.5  straps               strap_id[1] -> u_regs.drop_count[11]/D
   
   shift, hold at FF, the 5 worst endpoints
      +10.2  SRAM write           u_core.u_tap_store.g_gather[1].tap[19]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[51]
      +10.6  SRAM write           u_core.u_tap_store.g_gather[0].tap[17]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[17]
      +10.9  SRAM write           u_core.u_tap_store.g_gather[0].tap[8]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[8]
      +11.2  SRAM write           u_core.u_tap_store.g_gather[1].tap[17]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[49]
      +11.2  scan chain           u_core.u_sample_in.in_data[120]/QN -> u_core.u_feed.g_buffer[1].entry[29]/SI
   
   func, setup at SS, the worst endpoint of each class
      +24.5  lane accumulate      lane[66].lane_command[4]/QN -> lane[66].sum_i[19]/D
     +127.7  control              u_core.u_sequencer.shift[3]/QN -> u_core.u_scaler.rounded_q[19]/D
     +133.8  straps               strap_id[1] -> u_regs.overrun_count[13]/D
     +179.7  command distribution u_core.u_training.index[3]/QN -> u_core.u_cmd_dist.root_command[4]/D
     +207.2  scan chain           scan_in[2] -> lane[46].sum_i[17]/SI
     +226.9  sample input         smp_data[107] -> u_core.u_sample_in.in_data[107]/D
     +250.5  reset                rst_n -> u_reset.rst_early/D
     +285.8  SRAM write           u_core.u_sequencer.state[0]/QN -> u_core.u_training.u_memory.u_macro/addr_in[6]
     +294.9  chain port           res_in_valid -> u_res.u_in_stage.out_data[39]/D
     +398.6  lane control         lane[81].lane_command[0]/QN -> lane[81].u_sum_gate.u_cell/ENA
     +669.0  SRAM read            u_core.u_training.u_memory.u_macro/rd_out[62] -> u_core.u_training.train_rd_resp_data[62]/D
     +723.1  lane to lane         lane[59].sample[4]/QN -> lane[60].sample[4]/D
   
   func, hold at FF, the worst endpoint of each class
      +10.2  SRAM write           u_core.u_tap_store.g_gather[1].tap[19]/QN -> u_core.u_tap_store.g_memory[2].u_memory.u_macro/wd_in[51]
      +11.2  scan chain           u_core.u_sample_in.in_data[120]/QN -> u_core.u_feed.g_buffer[1].entry[29]/SI
      +11.9  sample input         smp_frame -> u_core.u_sample_in.in_frame/D
      +14.3  lane to lane         lane[20].sample[0]/QN -> lane[21].sample[0]/D
      +16.3  control              u_core.u_training.train_rd_resp_data[30]/QN -> u_cfg.u_reply.data[30]/D
      +20.3  reset                rst_n -> u_reset.rst_early/D
      +20.5  chain port           res_in_data[44] -> u_res.u_in_stage.skid_data[44]/D
      +23.4  command distribution u_core.u_cmd_dist.group_sample[0]/QN -> u_core.u_cmd_dist.head_sample[0]/D
      +25.3  lane accumulate      lane[16].lane_command[5]/QN -> lane[16].sum_i[0]/D
      +54.1  lane control         lane[10].lane_command[3]/QN -> lane[10].u_sample_gate.u_cell/ENA
     +160.8  SRAM read            u_core.u_training.u_memory.u_macro/rd_out[94] -> u_core.u_training.train_rd_resp_data[94]/D

Shift mode has the straps' 1 ns maximum delay as its worst setup, and its worst hold is that of func mode.

What we would try next, by class:

- Lane accumulate (+24.5 ps, then +40.7 ps): an ECO that moves lane 66's hold buffer from the shared D pin to the drain path alone; beyond that, SLVT on the full-adder chain, since SLVT is 9.8% of cells against a limit of 28%.
- SRAM write (hold +10.2 ps at FF, tap store into tap SRAM 2): the tap SRAMs could take a second level of early clock, since their write paths keep over 280 ps of setup slack; every SRAM figure is an estimate from the typical-only model.
- Scan chain (hold +11.2 ps): the 552 remaining crossings between clock nets could follow the tree's levels too, at the cost of longer chain wires.
- Sample input, reset and chain port (hold +11.9 to +20.5 ps): these follow the 0 ps minimum input budget, and nothing in the figures asks for a change.
- Command distribution, control, straps, SRAM read and lane to lane: over 120 ps of setup slack at SS, nothing to do.

Only the early SRAM clock, the chain reordering and the chain stages went in, because only they had figures behind them.

Cells added after placement
===========================

.. code-block:: text

   kind                               place                 cts                 grt               final
   synthesized            47150  7528.7 um2   46999  7627.3 um2   46999  7617.2 um2   46999  7617.2 um2
   port buffers             417    30.9 um2     417    31.8 um2     417    33.1 um2     417    33.1 um2
   repair buffers          1765   135.9 um2    2024   156.5 um2    2030   157.6 um2    2030   157.6 um2
   scan enable tree         591    46.5 um2     526    45.0 um2     527    45.1 um2     527    45.1 um2
   clock tree                 0     0.0 um2     248    42.9 um2     248    42.9 um2     248    42.9 um2
   hold buffers               0     0.0 um2    2701   214.0 um2    3113   259.8 um2    3113   259.8 um2
   resized                    0    +0.0 um2    8924  +112.1 um2    1870    +7.7 um2       0    +0.0 um2
   total                  49923  7742.0 um2   52915  8117.4 um2   53334  8155.7 um2   53334  8155.7 um2
   
   hold buffers of the last stage, by the pin that each delays:
     SRAM input                   1532
     sample input register         568
     scan input of a flop          509
     other register or gate        506
     chain port register             8

Clock buffers are those of the trunk, the tree builder and the SRAM twins; the scan enable tree is every buffer and inverter reached from ``scan_en``; repair buffers are those of design and setup repair; resizing counts cells whose master changed from the stage before.

Clock tree
==========

``make check-clock-tree``, one corner a session, SRAM clock pins included:

.. code-block:: text

   insertion     264.6 ps  limit  350.0  ok   u_core.u_lane_array.g_group[2].u_group.g_lane[2].u_lane.sample[7]$_DFF_P_/CLK
   skew           42.2 ps  limit   80.0  ok   from 201.7 to 244.0 ps, SRAMs included
   port            6.0 ps  limit   30.0  ok   u_core.u_lane_array.g_group[4].u_group.g_lane[5].u_lane.sum_i[17]$_DFF_P_/CLK; 0 of 625 port registers over
   clock tree check passed at SS
   insertion     207.7 ps  limit  350.0  ok   u_core.u_lane_array.g_group[3].u_group.g_lane[6].u_lane.sum_i[15]$_DFF_P_/CLK
   skew           30.6 ps  limit   80.0  ok   from 160.9 to 191.5 ps, SRAMs included
   port            4.4 ps  limit   30.0  ok   u_res.u_in_stage.skid_data[63]$_DFFE_PP_/CLK; 0 of 625 port registers over
   clock tree check passed at TT
   insertion     179.2 ps  limit  350.0  ok   u_core.u_lane_array.g_group[3].u_group.g_lane[0].u_lane.lane_command[3]$_DFF_P_/CLK
   skew           27.3 ps  limit   80.0  ok   from 138.6 to 165.9 ps, SRAMs included
   port            5.9 ps  limit   30.0  ok   u_res.u_in_stage.skid_data[58]$_DFFE_PP_/CLK; 0 of 625 port registers over
   clock tree check passed at FF

Sign-off's clocks check passed with a clock-pin slew of 37.8 ps at TT against 60 ps.

Not checked
===========

- The ECO on lane 66 and the other next steps were not tried.
- Hold, the other corners and shift mode were not compared for the chain stage regions alone, without the early SRAM clock and the chain reordering.
