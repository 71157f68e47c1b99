====
Runs
====

One line for each run that decided something, newest last.
Slack is at SS in func mode (setup) and at FF (hold), in ps; a dash means the stage was not reached or the figure was not judged.
Overflow is global-route overflow in gcell edges, DRC the router's count, area the standard-cell area in um2 without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - b6201f8
     - synthesis, LANES 64, 96, 192
     - 
     - 
     - 
     - 
     - 
     - 6,520 (96 lanes)
     - ``r01_first_synthesis.rst``
   * - 02
     - b6201f8
     - detailed placement
     - -16.9
     - -16.9
     - 
     - 
     - 
     - 
     - ``r02_first_placement.rst``
   * - 02
     - 98b89e0
     - detailed placement
     - +49.2
     - 0
     - 
     - 
     - 
     - 7,874
     - ``r02_first_placement.rst``
   * - 03
     - f115ca0
     - routed and streamed, own timing sessions
     - +34.1
     - 0
     - +1.3
     - 0
     - 0
     - 8,429
     - ``r03_clock_tree_and_routing.rst``
   * - 04
     - f115ca0
     - full sign-off (FAIL)
     - +43
     - 0
     - +4
     - 0
     - 0
     - 8,429
     - ``r04_first_signoff.rst``
   * - 05
     - 0f70b19
     - full sign-off (PASS)
     - +42.0
     - 0
     - +11.2
     - 0
     - 0
     - 8,499
     - ``r05_signoff_pass.rst``
   * - 05
     - 6c69861
     - full sign-off (PASS), port registers ungated
     - +43.6
     - 0
     - +10.5
     - 0
     - 0
     - 8,446
     - ``r05_signoff_pass.rst``
   * - 05
     - f28f0b6
     - full sign-off (PASS), record check included
     - +43.6
     - 0
     - +10.5
     - 0
     - 0
     - 8,446
     - ``r05_signoff_pass.rst``
   * - 06
     - b1db296
     - routed, lanes left to the placer (kept)
     - +24.5
     - 0
     - +10.2
     - 1 edge
     - 0
     - 8,156
     - ``r06_lane_arrangement.rst``
   * - 06
     - b1db296
     - routed, lanes in the plan's arms
     - +35.0
     - 0
     - +10.2
     - 8 edges
     - 0
     - 
     - ``r06_lane_arrangement.rst``
   * - 07
     - b1db296
     - full sign-off (FAIL on the record check only, figures changed), early SRAM clocks, reordered chains, chain stages at the edges
     - +24.5
     - 0
     - +10.2
     - 1 edge
     - 0
     - 8,156
     - ``r07_closure.rst``
   * - 08
     - 24a33f8
     - full sign-off (PASS) from a clean build, release 1.0, with ``--record``
     - +24.5
     - 0
     - +10.2
     - 1 edge
     - 0
     - 8,156
     - ``r08_release.rst``
   * - 09
     - d7bba6c
     - full sign-off (PASS) from a clean build, plain run, release 1.0
     - +24.5
     - 0
     - +10.2
     - 1 edge
     - 0
     - 8,156
     - ``r09_release_1_0_plain.rst``
   * - 10
     - 6aae444
     - ECO on release 1.0's routed database, sign-off of the ECO's configuration (PASS with ``--record``)
     - +24.5
     - 0
     - +10.2
     - 
     - 0
     - 8,156
     - ``r10_eco_cfg_out_first.rst``
   * - 11
     - aa4bb4c
     - full sign-off of both layouts (both PASS) from a clean build, plain run, release 1.1
     - +24.5
     - 0
     - +10.2
     - 1 edge
     - 0
     - 8,156
     - ``r11_release_1_1.rst``
   * - 12
     - 825b2ba
     - global route at 833 ps, release 1.1's RTL and flow (chain-port repair at 620 ps)
     - -147.2
     - -37,543
     - +14.8
     - 1 edge
     - 
     - 
     - ``r12_first_placement_1200.rst``
   * - 13
     - 5a4b72c
     - global route at 833 ps, split lane add, registered rounding constant, chain-port repair at 453 ps
     - +28.3
     - 0
     - 
     - 4 edges
     - 
     - 
     - ``r13_lane_loop_and_chain_ports.rst``
   * - 14
     - 2800e7c
     - full sign-off of both grades (both PASS) with ``--record``; slack at 833 ps
     - +37.0
     - 0
     - +10.9
     - 4 edges
     - 0
     - 8,130
     - ``r14_closure_1200.rst``
   * - 15
     - 23b5f5f
     - full sign-off of both grades (both PASS) from a clean build, plain run, release 2.0; slack at 833 ps
     - +37.0
     - 0
     - +10.9
     - 4 edges
     - 0
     - 8,130
     - ``r15_release_2_0.rst``
   * - 16
     - 23b5f5f
     - power of release 2.0's layout by group and unit at TT on the workload (36.78 mW of logic at 1,200 MHz, 30.67 mW at 1,000 MHz); slack as run 15
     - +37.0
     - 0
     - +10.9
     - 4 edges
     - 0
     - 8,130
     - ``r16_power_breakdown.rst``
   * - 17
     - 8d8aa14
     - power attempts at 1,200 MHz on routed layouts: group clock gates 36.88 mW, with power priced in synthesis 36.15 mW, offset-binary lane terms 31.55 mW (kept), both 30.56 mW; slack and hold from the sign-off of C, area of B
     - +48.0
     - 0
     - +11.8
     - 
     - 0
     - 7,054
     - ``r17_power_attempts.rst``
   * - 18
     - ba77346
     - full sign-off of both grades (both PASS) with ``--record``, offset-binary lane terms; logic power 31.80 mW at 1,200 MHz and 26.53 mW at 1,000 MHz; slack at 833 ps
     - +35.2
     - 0
     - +12.9
     - 5 edges
     - 0
     - 7,136
     - ``r18_closure_2_1.rst``
   * - 19
     - 7d8f51b
     - full sign-off of both grades (both PASS) from a clean build, plain run, release 2.1; logic power 31.80 mW at 1,200 MHz; slack at 833 ps
     - +35.2
     - 0
     - +12.9
     - 5 edges
     - 0
     - 7,136
     - ``r19_release_2_1.rst``
   * - 20
     - 4d48e72
     - closing ECO on release 2.1's routed database with sign-off's parasitics, timer setting and constraints: no cell changed, every class within 0.2 ps of sign-off of the same database at SS and FF; slack at 833 ps
     - +35.2
     - 0
     - +12.8
     - 
     - 
     - 7,136
     - ``r20_eco_timer.rst``
   * - 21
     - 0c23466
     - nets for release 2.3's ECO found and proved on release 2.1's final netlist (12 taps, 10 spare gates and one flop)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r21_eco_taps.rst``
   * - 22
     - 50547e9
     - release 2.2's spare base, 64 groups of 14 cells, to sign-off in both grades, record renewed; slack at 833 ps
     - +48.4
     - 0
     - +11.3
     - 
     - 0
     - 7,188
     - ``r22_spare_base.rst``
   * - 23
     - eb06538
     - release 2.2: plain ``make signoff`` from a clean checkout, both grades SIGNOFF PASS, figures equal to run 22's; slack at 833 ps
     - +48.4
     - 0
     - +11.3
     - 
     - 0
     - 7,188
     - ``r23_release_2_2.rst``
   * - 24
     - df9c90a
     - release 2.3's metal-only ECO on release 2.2's database: 11 spares, 31 nets routed again, every own check and every sign-off check but the record passing in both grades; slack at 833 ps
     - +48.4
     - 0
     - +11.3
     - 
     - 0
     - 7,188
     - ``r24_eco_saturation.rst``
   * - 25
     - 6aa6502
     - release 2.3: plain ``make signoff`` from a clean checkout, release 2.2's and release 2.3's layouts, all four configurations SIGNOFF PASS; slack at 833 ps
     - +48.4
     - 0
     - +11.3
     - 
     - 0
     - 7,188
     - ``r25_release_2_3.rst``
   * - 26
     - 9549f4f, b7b36ef
     - release 2.4: rate of the timed runs (a received channel in 267 s at SS) and the list fitted to 60 minutes on eight cores
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r26_timed_rate.rst``
   * - 27
     - e55e4a6
     - release 2.4: timed runs of both netlists at SS, TT and FF, every one passing
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r27_timed_runs.rst``
   * - 28
     - e55e4a6
     - release 2.4: the three negative timed runs, each failing for its named reason
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r28_timed_negative.rst``
   * - 29
     - e55e4a6
     - release 2.4: power under delays at 1,200 MHz from the timed workload at TT; not obtained, the run with activity had not ended after 4 hours
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r29_power_under_delays.rst``
   * - 30
     - e55e4a6
     - release 2.4: plain ``make signoff`` from a clean checkout, all four configurations SIGNOFF PASS and every timed run passing; slack at 833 ps
     - +48.4
     - 0
     - +11.3
     - 
     - 0
     - 7,188
     - ``r30_release_2_4.rst``
   * - 31
     - 590d175
     - release 2.4's open item: logic power at 1,200 MHz under delays from the timed workload at TT on release 2.3's netlist, 34.58 mW against sign-off's zero-delay 31.68 mW (goal 34.9 mW), by one run over the whole window and by four parts side by side, each checked at zero delay within 0.13%
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r31_power_under_delays.rst``
   * - 32
     - e55e4a6
     - release 3.0: release 2.2's placed and final cell area by unit and region, and the derivative's north-band density from it (54.8% placed, 56.7% final)
     - 
     - 
     - 
     - 
     - 
     - 7,188
     - ``r32_north_band.rst``
   * - 33
     - 280fc8b
     - release 3.0: the derivative's first layout (band 49.7% at placement, 7 overflow edges at global route, none after routing) and first sign-off at 1,200 MHz, all but the record passing; logic power 32.65 mW over its 32.5 mW budget; slack at 833 ps
     - +39.7
     - 0
     - +11.8
     - 7
     - 0
     - 7,307
     - ``r33_compact_first_layout.rst``
   * - 34
     - 435802c
     - release 3.0: five attempts at the derivative's logic power (tree clusters, slew aim, SRAM clock tap, placement density 0.65 and 0.70); clusters of 40 within 60 um kept, 32.47 mW at 2.96% IR drop; slack at 833 ps
     - +37.4
     - 0
     - +11.8
     - 
     - 0
     - 7,289
     - ``r34_compact_power.rst``
   * - 35
     - d1b83f3
     - release 3.0: plain ``make signoff`` from a clean checkout, all six configurations SIGNOFF PASS, every own check passing on three layouts, timed runs 24 of 24 and 27 of 27 on releases 2.2 and 2.3 and 15 of 24 on the derivative (its 9 functional runs at SS fail in cycle 3); 2 h 40 min 47 s, exit 2; slack at 833 ps on the derivative
     - +37.4
     - 0
     - +11.8
     - 
     - 0
     - 7,289
     - ``r35_release_3_0_run.rst``
   * - 36
     - 210a230
     - release 3.0: plain ``make signoff`` from a clean checkout, all six configurations SIGNOFF PASS, every own check passing on three layouts, timed runs 24 of 24, 24 of 24 and 27 of 27 on releases 2.2, 3.0 and 2.3; 2 h 33 min 13 s, exit 0; commit named release 3.0; slack at 833 ps on the derivative
     - +37.4
     - 0
     - +11.8
     - 
     - 0
     - 7,289
     - ``r36_release_3_0.rst``
   * - 37
     - e23512d
     - release 3.0: the derivative's power under delays at TT at 833 ps, 35.54 mW of logic at 1,200 MHz against sign-off's zero-delay 32.47 mW (+9.4%, all in the lane array), over the 34.9 mW goal by 0.64 mW; the zero-delay check within 0.12%
     - 
     - 
     - 
     - 
     - 
     - 7,289
     - ``r37_compact_power_under_delays.rst``
   * - 38
     - 7561332
     - release 3.1: sign-off's ir check at every phase of the chip's M8 straps, each rail on its own, in both grades, on release 3.0's and release 2.2's layouts; release 3.0 worst where a rail has two feed rows (VDD 3.40%, VSS 3.43% at 1,200 MHz, over 3%), release 2.2 at most 2.92%
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r38_strap_phase_before.rst``
   * - 39
     - 531de3b
     - release 3.1: timed harness holds the netlist's clock until scan_en and rst_n settle (1.47 ns from the SS delay file, 250 ps margin), no net forced; 72 timed runs on releases 2.2, 2.3 and 3.0 plus 4 negative runs: every timing check judged from the first edge, 0 violated, clock arrival within 0.1 ps at every edge, 18 or 19 edges of first reset; 18 scan, capture and four-state runs pass, all 54 functional runs fail the locked testbench's in-reset check in cycles 3 and 4; the negative run with the clock from time 0 fails for its reason
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r39_timed_clock_start.rst``
   * - 40
     - 67bb56b
     - release 3.1: the derivative's 3.10 mW of glitches by net class, 89% in the lower ten bits' ripple and the drain mux behind it; a lane rewrite proved equal to release 2.3's patched RTL takes 1.15 mW off at zero delay and 1.88 mW under delays over 1 us of the workload on the main line's layout, not built into the main line
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r40_compact_glitch_breakdown.rst``
   * - 41
     - 66a5007
     - release 3.1: the derivative with 47 M7 straps a rail and its band at density 0.70, both grades SIGNOFF PASS with each rail fed at its worst phase (drop 2.52% / 2.51% at 1,200 MHz), own checks passing; logic power 32.14 mW at zero delay; slack at 833 ps
     - +38.3
     - 0
     - +9.5
     - 6
     - 0
     - 7,224
     - ``r41_compact_grid.rst``
   * - 42
     - bcebc71
     - release 3.1: the derivative synthesized with its lanes' operands rewritten (34,279 cells against 39,690), placed netlist proved equal to release 2.3's patched RTL; both grades SIGNOFF PASS with each rail fed at its worst phase, drop 1.91% / 1.92% (1,000 MHz) and 2.29% / 2.30% (1,200 MHz) at every phase's worst, own checks passing; logic power 31.03 mW at zero delay and 33.34 mW under delays on sign-off's scale; slack at 833 ps
     - +43.4
     - 0
     - +8.1
     - 6
     - 0
     - 7,125
     - ``r42_compact_lanes.rst``
   * - 43
     - 238820a
     - release 3.1: the timed harness holds the testbench's clock with the netlist's; plain ``make signoff`` from a clean checkout, all six configurations SIGNOFF PASS, the derivative's phase sweep judged in it, every own check passing on three layouts, timed runs 24 of 24 on each of the three netlists with 20 edges of first reset and none violated, 4 negative runs as required; 2 h 38 min 45 s, exit 2 on the timed table's count of the clock start's bad-input run (fixed in ``0e4043e``), so not named; slack at 833 ps on the derivative
     - +43.4
     - 0
     - +8.1
     - 6
     - 0
     - 7,125
     - ``r43_release_3_1_run.rst``
   * - 44
     - 072cd5c
     - release 3.1 named: plain ``make signoff`` from a clean checkout, all six configurations SIGNOFF PASS with the lock check, the derivative's phase sweep judged in it (2.30% worst), every own check passing on three layouts, timed runs 24 of 24 on each of the three netlists with 20 edges of first reset and none violated, 4 negative runs as required, exit 0 in 2 h 58 min 9 s; releases 2.2 and 2.3 equal a build of release 3.0's commit byte for byte; slack at 833 ps on the derivative
     - +43.4
     - 0
     - +8.1
     - 6
     - 0
     - 7,125
     - ``r44_release_3_1.rst``
   * - 45
     - 8d5222e
     - port-edge testbench on the RTL of releases 2.2, 2.3 and 3.1 (and of 1.0, 1.1, 2.0 and 2.1 from their commits): register write and read at W + 1, frame start sees enable at X, capture_busy and BURST at F + 1, overrun at X + 2, SHIFT and MODE copied at F + 1,025, capture_busy falls at F + 2,148 + 1,120 (P - 1) for P = 2 to 288, all 29,760 taps leave res_out at F + 2,164 + ...; MODE read-back, write past 0xFFFF, frame starts with enable clear, training write before reset and arbitration after reset as the interface note now states; 59,631 checks, 0 errors each; fails on its two bad inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r45_port_edges.rst``
   * - 46
     - 18f7f9b
     - CI: the derivative's one-step equivalence check, placed netlist against release 2.3's patched RTL, ends with no answer (exit 2) with the tools installed on 2026-12-27, also at 5d7b8c3, on the same synthesized netlist as release 3.1's; split into the rewritten lane against release 2.3's lane (equal in 3 s, a bad lane found to differ) and the placed netlist against its own RTL (equal in 29 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``r46_compact_equiv.rst``
