`timescale 1ns / 1ps

module x_reset_tb;

  localparam int RESET_CYCLES = 16;   // specified minimum
  localparam int RESET_LATENCY = 3;   // two reset registers, then the flags clear
  localparam int RUN_CYCLES = 200;
  localparam int WORD_CYCLE = 100;    // one word on each chain, to judge the data outputs
  localparam logic [31:0] HEADER = 32'h2000_0000;  // instance 2, so forwarded
  localparam logic [63:0] RESULT = 64'h4123_4567_89ab_cdef;

  // PORTS
  // Every register starts at X. Data inputs stay X while their valid is low.
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_frame = 1'b0;
  logic [191:0] smp_data = 'x;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_first = 1'bx;
  logic [31:0]  cfg_in_data = 'x;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic         cfg_out_first;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_ready = 1'b1;
  logic         res_in_valid = 1'b0;
  logic [63:0]  res_in_data = 'x;
  logic         res_in_ready;
  logic         res_out_valid;
  logic [63:0]  res_out_data;
  logic         res_out_ready = 1'b1;
  logic [3:0]   strap_id = 4'd1;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  guahayona_ce dut (.*);

  // CLOCK
  always #0.5 clk = ~clk;

  // CHECKS
  // cfg_out_first is a control output: low in reset and known in every cycle after it.
  int errors;
  int cfg_words;
  int res_words;

  task automatic check_in_reset(int cycle);
    if ({cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid} !== 5'b00000) begin
      $error("x-reset: FAIL in reset cycle %0d, cfg_in_ready %b res_in_ready %b cfg_out_valid %b cfg_out_first %b res_out_valid %b",
             cycle, cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid);
      errors++;
    end
  endtask

  task automatic check_after_reset(int cycle);
    if ($isunknown({cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid})) begin
      $error("x-reset: FAIL in cycle %0d after reset, cfg_in_ready %b res_in_ready %b cfg_out_valid %b cfg_out_first %b res_out_valid %b",
             cycle, cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid);
      errors++;
    end
    if (cfg_out_valid === 1'b0 && cfg_out_first !== 1'b0) begin
      $error("x-reset: FAIL in cycle %0d after reset, cfg_out_first %b with cfg_out_valid low", cycle, cfg_out_first);
      errors++;
    end
    if (cfg_out_valid === 1'b1) begin
      cfg_words++;
      if ({cfg_out_first, cfg_out_data} !== {1'b1, HEADER}) begin
        $error("x-reset: FAIL in cycle %0d after reset, cfg_out_first %b cfg_out_data %h with cfg_out_valid high",
               cycle, cfg_out_first, cfg_out_data);
        errors++;
      end
    end
    if (res_out_valid === 1'b1) begin
      res_words++;
      if (res_out_data !== RESULT) begin
        $error("x-reset: FAIL in cycle %0d after reset, res_out_data %h with res_out_valid high", cycle, res_out_data);
        errors++;
      end
    end
  endtask

  // RESET AND RUN
  // Inputs change on the falling edge, and outputs are sampled just before the rising edge.
  // Cycle 0 after reset is the first whose rising edge samples rst_n high. A timed netlist's
  // clock starts some edges after time 0, so those runs add unchecked cycles of reset ahead
  // of the checked ones (+start_cycles).
  initial begin
    int reset_cycles;
    int start_cycles;
    int cycle;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) begin
      reset_cycles = RESET_CYCLES;
    end
    if (!$value$plusargs("start_cycles=%d", start_cycles)) begin
      start_cycles = 0;
    end

    for (int step = 0; step < start_cycles + reset_cycles + RUN_CYCLES; step++) begin
      cycle = step - start_cycles - reset_cycles;
      rst_n = (cycle >= 0);

      // A forwarded header and a result word, each taken in one cycle
      cfg_in_valid = (cycle == WORD_CYCLE);
      cfg_in_first = (cycle == WORD_CYCLE) ? 1'b1 : 1'bx;
      cfg_in_data = (cycle == WORD_CYCLE) ? HEADER : 'x;
      res_in_valid = (cycle == WORD_CYCLE);
      res_in_data = (cycle == WORD_CYCLE) ? RESULT : 'x;

      // Read 50 ps before the next rising edge. Behind the timed harness an output is valid only
      // from its required time, which at SS falls 0.1 ns before the edge less the mean clock
      // arrival's excess over 0.25 ns.
      #0.45;
      if (cycle >= 0) begin
        check_after_reset(cycle);
      end else if (step >= start_cycles + RESET_LATENCY) begin
        check_in_reset(step);
      end
      if (cycle == WORD_CYCLE && {cfg_in_ready, res_in_ready} !== 2'b11) begin
        $error("x-reset: FAIL, the chains are not ready for a word in cycle %0d after reset", cycle);
        errors++;
      end
      @(negedge clk);
    end

    if (cfg_words != 1 || res_words != 1) begin
      $error("x-reset: FAIL, %0d configuration and %0d result words left for one of each", cfg_words, res_words);
      errors++;
    end
    if (errors == 0) begin
      $display("x-reset: PASS, %0d cycles of reset and %0d after, one word through each chain", reset_cycles,
               RUN_CYCLES);
    end else begin
      $error("x-reset: FAIL, %0d errors after %0d cycles of reset", errors, reset_cycles);
    end
    $finish;
  end

endmodule
