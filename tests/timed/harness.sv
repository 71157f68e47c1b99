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
  logic static_value;   // scan_en at time 0, held on the synchronizer's scan enable pins
  `include "timed_static.svh"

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

  // NETLIST
  wire         n_cfg_in_ready, n_cfg_out_valid, n_cfg_out_first;
  wire  [31:0] n_cfg_out_data;
  wire         n_res_in_ready, n_res_out_valid;
  wire  [63:0] n_res_out_data;
  wire  [15:0] n_scan_out;

  guahayona_ce u_net (
    .clk           (clk),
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

  // SCAN ENABLE FROM TIME 0
  // Every net of the netlist starts unknown, and scan_en set at time 0 reaches the scan enable
  // pins through its tree after the first clock edge at SS (0.85 ns on release 3.0's netlist),
  // so the reset synchronizer would take an unknown value at the edge that the testbench counts
  // as the first of reset. In operation scan_en is static long before the first edge, so the
  // synchronizer's scan enable pins are held at the testbench's time-0 value until the first
  // edge has passed every register.
  initial begin
    #0.001;
    if (!$isunknown(scan_en)) begin
      static_value = scan_en;
      hold_static();
      @(posedge clk);
      #(ARRIVAL + 0.2);
      release_static();
    end
  end

  // OUTPUTS
  // After each testbench edge the output is taken at its required time for that edge's
  // launch, one period plus the mean arrival less its budget later, and held for the
  // testbench's next edge. From there until 10 ps past the next edge's mean arrival it must
  // not change.
  logic [15:0] hold_open = '0;   // one flag a port group, set inside its hold window
  logic        after_reset = 1'b0;
  logic        started = 1'b0;
  int          edges_high = 0;
  int          edges = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (edges_high < 1000000) edges_high++;
    end else
      edges_high = 0;
    after_reset = edges_high > 4;
    if (edges < 3) edges++;
    started = edges > 2;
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
  // Measured once at one register of each port group, at its first clock edge some cycles
  // after reset, as the time since the last edge of clk (registers behind a clock gate
  // see an edge only when their gate opens). A register that sees no edge fails the run.
  logic [7:0] measured = '0;

  `define TIMED_ARRIVAL(INDEX) \
    initial begin \
      realtime seen; \
      wait (after_reset); \
      repeat (8) @(posedge clk); \
      @(posedge `TIMED_PROBE_``INDEX) seen = $realtime - last_rise; \
      measured[INDEX] = 1'b1; \
      if (seen - PROBE_``INDEX``_TIMER > ARRIVAL_TOLERANCE || PROBE_``INDEX``_TIMER - seen > ARRIVAL_TOLERANCE) begin \
        errors++; \
        $error("timed harness: clock arrival at %s %0.4f ns, timer %0.4f ns", PROBE_``INDEX``_NAME, seen, PROBE_``INDEX``_TIMER); \
      end else \
        $display("timed harness: clock arrival at %s %0.4f ns, timer %0.4f ns", PROBE_``INDEX``_NAME, seen, PROBE_``INDEX``_TIMER); \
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
      if (!measured[i]) begin
        errors++;
        $display("timed harness: ERROR clock arrival of probe %0d not measured", i);
      end
    $display("timed harness: %0d rising edges of clk in %0.1f ns", rises, $realtime);
    $display("timed harness: %0d errors", errors);
  end
endmodule
