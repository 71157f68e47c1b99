`timescale 1ns / 1ps

module guahayona_ce (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         smp_valid,
  input  logic         smp_frame,
  input  logic [191:0] smp_data,
  input  logic         cfg_in_valid,
  input  logic         cfg_in_first,
  input  logic [31:0]  cfg_in_data,
  output logic         cfg_in_ready,
  output logic         cfg_out_valid,
  output logic         cfg_out_first,
  output logic [31:0]  cfg_out_data,
  input  logic         cfg_out_ready,
  input  logic         res_in_valid,
  input  logic [63:0]  res_in_data,
  output logic         res_in_ready,
  output logic         res_out_valid,
  output logic [63:0]  res_out_data,
  input  logic         res_out_ready,
  input  logic [3:0]   strap_id,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);
  `include "timed_ports.svh"
  `include "timed_start.svh"

  localparam real HOLD_AFTER = 0.010;   // output hold past the next edge's mean arrival
  localparam real ARRIVAL_TOLERANCE = 0.005;

  real period_ns = 1.0;
  int  errors = 0;
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    $display("timed harness: corner %s, %s run, period %0.3f ns, mean arrival %0.4f ns",
             TIMED_CORNER, TIMED_HOLD_RUN ? "hold" : "setup", period_ns, ARRIVAL);
  end

  // INPUTS
  // Each input reaches the netlist at the mean arrival plus its window's delay after the
  // clock edge that launched it, as a transport delay so that every change arrives. A change
  // between edges (a testbench that drives on the falling edge) counts from the edge before
  // it, and is never moved earlier than the change itself. Values set at time 0 come before
  // any edge and reach the netlist 1 ps later.
  realtime last_rise = 0;
  longint  rises = 0;
  always @(posedge clk) begin
    last_rise = $realtime;
    rises++;
  end

  function automatic real in_delay(real window);
    realtime launch = last_rise;
    if ($realtime == 0)
      return 0.001;
    if ($realtime - last_rise >= period_ns - 0.000001)
      launch = $realtime;
    return (launch + ARRIVAL + window > $realtime) ? launch + ARRIVAL + window - $realtime : 0.0;
  endfunction

  logic         n_rst_n, n_smp_valid, n_smp_frame, n_cfg_in_valid, n_cfg_in_first;
  logic [191:0] n_smp_data;
  logic [31:0]  n_cfg_in_data;
  logic         n_cfg_out_ready, n_res_in_valid, n_res_out_ready, n_scan_en;
  logic [63:0]  n_res_in_data;
  logic [3:0]   n_strap_id;
  logic [15:0]  n_scan_in;

  always begin n_rst_n <= #(in_delay(IN_RST_N)) rst_n; @(rst_n); end
  always begin n_smp_valid <= #(in_delay(IN_SMP_VALID)) smp_valid; @(smp_valid); end
  always begin n_smp_frame <= #(in_delay(IN_SMP_FRAME)) smp_frame; @(smp_frame); end
  always begin n_smp_data <= #(in_delay(IN_SMP_DATA)) smp_data; @(smp_data); end
  always begin n_cfg_in_valid <= #(in_delay(IN_CFG_IN_VALID)) cfg_in_valid; @(cfg_in_valid); end
  always begin n_cfg_in_first <= #(in_delay(IN_CFG_IN_FIRST)) cfg_in_first; @(cfg_in_first); end
  always begin n_cfg_in_data <= #(in_delay(IN_CFG_IN_DATA)) cfg_in_data; @(cfg_in_data); end
  always begin n_cfg_out_ready <= #(in_delay(IN_CFG_OUT_READY)) cfg_out_ready; @(cfg_out_ready); end
  always begin n_res_in_valid <= #(in_delay(IN_RES_IN_VALID)) res_in_valid; @(res_in_valid); end
  always begin n_res_in_data <= #(in_delay(IN_RES_IN_DATA)) res_in_data; @(res_in_data); end
  always begin n_res_out_ready <= #(in_delay(IN_RES_OUT_READY)) res_out_ready; @(res_out_ready); end
  always begin n_strap_id <= #(in_delay(IN_STRAP_ID)) strap_id; @(strap_id); end
  always begin n_scan_en <= #(in_delay(IN_SCAN_EN)) scan_en; @(scan_en); end
  always begin n_scan_in <= #(in_delay(IN_SCAN_IN)) scan_in; @(scan_in); end

  // CLOCK START
  // Every net of the netlist starts unknown, so its clock pin is held low, as a chip's is after
  // power-on, until every net that scan_en and rst_n drive has settled from their time-0 values
  // (CLOCK_START: the SS delay file's longest path from those ports plus a margin), with rst_n
  // low. The enable changes only while clk is low, so that the netlist's first edge is a whole
  // edge of clk and never a pulse cut short.
  // The testbench's clock (TIMED_BENCH_CLOCK, its clk) is held low over the same time, as the
  // chip's clock source holds the block's neighbours too, so that the testbench and the netlist
  // count the same edges from the first: the testbench drives its time-0 values, reset among
  // them, and sees no edge that the netlist does not. Its clock generator runs on underneath,
  // so the first edge after the hold is a whole edge of its own period. No net inside the
  // netlist is forced.
  localparam int RESET_EDGES_MIN = 16;   // the specification's minimum reset

  logic    clock_enable = CLOCK_START <= 0.0;
  wire     n_clk = clk & clock_enable;
  realtime enabled_at = 0;
  realtime first_rise = -1;
  realtime first_edge = -1;
  int      reset_edges = 0;   // edges at the netlist's clock pin with rst_n low, first reset
  bit      first_reset_over = 1'b0;

`ifndef TIMED_BENCH_CLOCK
  initial
    $fatal(1, "timed harness: TIMED_BENCH_CLOCK, the testbench's clock, is not given");
`endif

  initial begin
    if (CLOCK_START > 0.0) begin
`ifdef TIMED_BENCH_CLOCK
      force `TIMED_BENCH_CLOCK = 1'b0;
`endif
      #(CLOCK_START);
      if (clk !== 1'b0)
        @(negedge clk);
`ifdef TIMED_BENCH_CLOCK
      release `TIMED_BENCH_CLOCK;
`endif
      clock_enable = 1'b1;
      enabled_at = $realtime;
    end
  end

  always @(posedge clk)
    if (first_rise < 0)
      first_rise = $realtime;

  always @(posedge n_clk) begin
    if (first_edge < 0) begin
      first_edge = $realtime;
      $display("timed harness: clock held low until %0.3f ns (start figure %0.3f ns, scan_en and rst_n settled at %0.3f ns), first edge at %0.3f ns, %0d edges of clk before it",
               enabled_at, CLOCK_START, START_SETTLE, first_edge, int'((first_edge - first_rise) / period_ns));
      if (n_rst_n !== 1'b0) begin
        errors++;
        $error("timed harness: rst_n %b at the netlist's first edge", n_rst_n);
      end
    end
    if (n_rst_n === 1'b0 && !first_reset_over)
      reset_edges++;
  end

  always @(n_rst_n)
    if (n_rst_n === 1'b1 && first_edge >= 0)
      first_reset_over = 1'b1;

  // NETLIST
  wire         n_cfg_in_ready, n_cfg_out_valid, n_cfg_out_first;
  wire  [31:0] n_cfg_out_data;
  wire         n_res_in_ready, n_res_out_valid;
  wire  [63:0] n_res_out_data;
  wire  [15:0] n_scan_out;

  guahayona_ce u_net (
    .clk           (n_clk),
    .rst_n         (n_rst_n),
    .smp_valid     (n_smp_valid),
    .smp_frame     (n_smp_frame),
    .smp_data      (n_smp_data),
    .cfg_in_valid  (n_cfg_in_valid),
    .cfg_in_first  (n_cfg_in_first),
    .cfg_in_data   (n_cfg_in_data),
    .cfg_in_ready  (n_cfg_in_ready),
    .cfg_out_valid (n_cfg_out_valid),
    .cfg_out_first (n_cfg_out_first),
    .cfg_out_data  (n_cfg_out_data),
    .cfg_out_ready (n_cfg_out_ready),
    .res_in_valid  (n_res_in_valid),
    .res_in_data   (n_res_in_data),
    .res_in_ready  (n_res_in_ready),
    .res_out_valid (n_res_out_valid),
    .res_out_data  (n_res_out_data),
    .res_out_ready (n_res_out_ready),
    .strap_id      (n_strap_id),
    .scan_en       (n_scan_en),
    .scan_in       (n_scan_in),
    .scan_out      (n_scan_out)
  );

  // OUTPUTS
  // After each testbench edge the output is taken at its required time for that edge's
  // launch, one period plus the mean arrival less its budget later, and held for the
  // testbench's next edge. From there until 10 ps past the next edge's mean arrival it must
  // not change, from the netlist's first edge on.
  logic [15:0] hold_open = '0;   // one flag a port group, set inside its hold window
  logic        after_reset = 1'b0;
  wire         started = first_edge >= 0;
  int          edges_high = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (edges_high < 1000000) edges_high++;
    end else
      edges_high = 0;
    after_reset = edges_high > 4;
  end

  // In functional mode after reset a control output is always compared, and a data bus
  // while its valid is high. scan_out and the outputs in scan mode are judged by the
  // testbench.
  `define TIMED_OUTPUT(INDEX, NAME, BUDGET, COMPARED) \
    always @(posedge clk) fork \
      begin \
        #(period_ns + ARRIVAL - BUDGET); \
        NAME = n_``NAME; \
        if (after_reset && (COMPARED) && $isunknown(n_``NAME)) begin \
          errors++; \
          $error("timed harness: %s unknown at its required time %0t", `"NAME`", $realtime); \
        end \
        hold_open[INDEX] = 1'b1; \
        #(BUDGET + HOLD_AFTER); \
        hold_open[INDEX] = 1'b0; \
      end \
    join_none \
    always @(n_``NAME) \
      if (hold_open[INDEX] && started) begin \
        errors++; \
        $error("timed harness: %s changed at %0t inside its window (required time to 10 ps past the next edge's mean arrival)", \
               `"NAME`", $realtime); \
      end

  `TIMED_OUTPUT(0, cfg_in_ready,  OUT_CFG_IN_READY,  n_scan_en === 1'b0)
  `TIMED_OUTPUT(1, cfg_out_valid, OUT_CFG_OUT_VALID, n_scan_en === 1'b0)
  `TIMED_OUTPUT(2, cfg_out_first, OUT_CFG_OUT_FIRST, n_scan_en === 1'b0)
  `TIMED_OUTPUT(3, cfg_out_data,  OUT_CFG_OUT_DATA,  n_scan_en === 1'b0 && n_cfg_out_valid === 1'b1)
  `TIMED_OUTPUT(4, res_in_ready,  OUT_RES_IN_READY,  n_scan_en === 1'b0)
  `TIMED_OUTPUT(5, res_out_valid, OUT_RES_OUT_VALID, n_scan_en === 1'b0)
  `TIMED_OUTPUT(6, res_out_data,  OUT_RES_OUT_DATA,  n_scan_en === 1'b0 && n_res_out_valid === 1'b1)
  `TIMED_OUTPUT(7, scan_out,      OUT_SCAN_OUT,      1'b0)

  // CLOCK ARRIVAL
  // At one register of each port group, at every edge from the netlist's first, as the time
  // since the edge of clk. Each probe register is ungated, so it sees every edge, and one
  // that sees none fails the run.
  int      arrival_edges [8];
  realtime arrival_first [8];
  realtime arrival_worst [8];   // largest difference from the timer
  string   probe_names [8] = '{PROBE_0_NAME, PROBE_1_NAME, PROBE_2_NAME, PROBE_3_NAME, PROBE_4_NAME, PROBE_5_NAME,
                               PROBE_6_NAME, PROBE_7_NAME};
  real     probe_timers [8] = '{PROBE_0_TIMER, PROBE_1_TIMER, PROBE_2_TIMER, PROBE_3_TIMER, PROBE_4_TIMER, PROBE_5_TIMER,
                                PROBE_6_TIMER, PROBE_7_TIMER};

  `define TIMED_ARRIVAL(INDEX) \
    always @(posedge `TIMED_PROBE_``INDEX) begin \
      realtime seen; \
      realtime miss; \
      seen = $realtime - last_rise; \
      miss = seen > PROBE_``INDEX``_TIMER ? seen - PROBE_``INDEX``_TIMER : PROBE_``INDEX``_TIMER - seen; \
      if (arrival_edges[INDEX] == 0) \
        arrival_first[INDEX] = seen; \
      if (arrival_edges[INDEX] == 0 || miss > arrival_worst[INDEX]) \
        arrival_worst[INDEX] = miss; \
      if (miss > ARRIVAL_TOLERANCE && arrival_worst[INDEX] == miss) begin \
        errors++; \
        $error("timed harness: clock arrival at %s %0.4f ns at %0.3f ns, timer %0.4f ns", PROBE_``INDEX``_NAME, seen, \
               $realtime, PROBE_``INDEX``_TIMER); \
      end \
      arrival_edges[INDEX]++; \
    end

  `TIMED_ARRIVAL(0)
  `TIMED_ARRIVAL(1)
  `TIMED_ARRIVAL(2)
  `TIMED_ARRIVAL(3)
  `TIMED_ARRIVAL(4)
  `TIMED_ARRIVAL(5)
  `TIMED_ARRIVAL(6)
  `TIMED_ARRIVAL(7)

  initial begin
    if (PROBES != 8)
      $fatal(1, "timed harness: %0d probes, 8 expected", PROBES);
    if (ARRIVAL >= OUT_CFG_IN_READY || ARRIVAL >= OUT_SCAN_OUT)
      $fatal(1, "timed harness: the mean arrival reaches past an output budget");
  end

  final begin
    for (int i = 0; i < 8; i++)
      if (arrival_edges[i] == 0) begin
        errors++;
        $display("timed harness: ERROR clock arrival of probe %0d not measured", i);
      end
    for (int i = 0; i < 8; i++)
      $display("timed harness: clock arrival at %s first edge %0.4f ns, %0d edges within %0.1f ps, timer %0.4f ns",
               probe_names[i], arrival_first[i], arrival_edges[i], arrival_worst[i] * 1000.0, probe_timers[i]);
    if (reset_edges < RESET_EDGES_MIN) begin
      errors++;
      $display("timed harness: ERROR %0d edges at the netlist's clock pin with rst_n low in the first reset, %0d required",
               reset_edges, RESET_EDGES_MIN);
    end else
      $display("timed harness: %0d edges at the netlist's clock pin with rst_n low in the first reset, %0d required",
               reset_edges, RESET_EDGES_MIN);
    $display("timed harness: %0d rising edges of clk in %0.1f ns", rises, $realtime);
    $display("timed harness: %0d errors", errors);
  end
endmodule
