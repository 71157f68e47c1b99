`timescale 1ns / 1ps

module reset_state_tb;

  localparam int SAMPLES = 1024;
  localparam int LAGS = 192;
  localparam int LANES = 96;
  localparam int RESET_CYCLES = 16;            // specified minimum
  localparam int CYCLE_LIMIT = 25000;
  localparam int SHIFT = 3;
  localparam logic [3:0] STRAP = 4'd1;
  localparam logic [3:0] NEIGHBOR = 4'd2;      // its packets are forwarded
  localparam logic [3:0] REGISTER_WRITE = 4'd1;
  localparam logic [3:0] TRAINING_WRITE = 4'd3;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0001;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         smp_valid = 1'b0;
  logic         smp_frame = 1'b0;
  logic [191:0] smp_data = '0;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_first = 1'b0;
  logic [31:0]  cfg_in_data = '0;
  logic         cfg_in_ready;
  logic         cfg_out_valid;
  logic         cfg_out_first;
  logic [31:0]  cfg_out_data;
  logic         cfg_out_ready = 1'b1;
  logic         res_in_valid = 1'b0;
  logic [63:0]  res_in_data = '0;
  logic         res_in_ready;
  logic         res_out_valid;
  logic [63:0]  res_out_data;
  logic         res_out_ready = 1'b1;
  logic [3:0]   strap_id = STRAP;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  guahayona_ce dut (.*);

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h1f2e_3d4c;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // RUN RESULT
  longint cycle = 0;
  int     errors = 0;
  int     results_checked = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("reset state checks failed");
    end
    $finish;
  endfunction

  // STIMULUS QUEUES
  typedef struct packed {
    logic        first;
    logic [31:0] data;
  } cfg_word_t;

  typedef struct packed {
    logic         frame;
    logic [191:0] data;
  } sample_t;

  cfg_word_t   cfg_queue [$];
  logic [63:0] upstream_queue [$];
  sample_t     sample_queue [$];
  logic [63:0] expected_results [$];

  bit upstream_on = 1'b0;          // keep a word offered on res_in
  int res_ready_percent = 100;
  bit cfg_ready_on = 1'b1;
  bit check_results = 1'b0;        // every res_out word must be expected, none may leave cfg_out

  function automatic logic [31:0] header(logic [3:0] instance_id, logic [3:0] opcode, int count,
                                         logic [15:0] address);
    return {instance_id, opcode, count[7:0], address};
  endfunction

  function automatic void push_packet(logic [31:0] first_word, logic [31:0] payload [$]);
    cfg_queue.push_back({1'b1, first_word});
    foreach (payload[index])
      cfg_queue.push_back({1'b0, payload[index]});
  endfunction

  // PORT DRIVERS
  // Inputs, rst_n included, change at the falling edge. Every ready and valid of the design comes
  // from a register, so the transfer at the next rising edge is already known here.
  always @(negedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      fail($sformatf("watchdog: no end after %0d cycles", CYCLE_LIMIT));
      finish_bench();
    end

    // configuration input
    cfg_in_valid = cfg_queue.size() > 0;
    cfg_in_first = cfg_in_valid ? cfg_queue[0].first : 1'b0;
    cfg_in_data = cfg_in_valid ? cfg_queue[0].data : '0;
    if (cfg_in_valid && cfg_in_ready === 1'b1)
      void'(cfg_queue.pop_front());

    // result input
    if (upstream_on && upstream_queue.size() == 0)
      upstream_queue.push_back({random_word(), random_word()});
    res_in_valid = upstream_queue.size() > 0;
    res_in_data = res_in_valid ? upstream_queue[0] : '0;
    if (res_in_valid && res_in_ready === 1'b1) begin
      if (check_results)
        expected_results.push_back(upstream_queue[0]);
      void'(upstream_queue.pop_front());
    end

    // sample bus
    smp_valid = sample_queue.size() > 0;
    smp_frame = smp_valid ? sample_queue[0].frame : 1'b0;
    smp_data = smp_valid ? sample_queue[0].data : '0;
    if (smp_valid)
      void'(sample_queue.pop_front());

    // east neighbor
    cfg_out_ready = cfg_ready_on;
    res_out_ready = int'(random_word() % 100) < res_ready_percent;
    if (check_results && cfg_out_valid === 1'b1 && cfg_out_ready)
      fail($sformatf("cfg_out forwarded %h after reset, where only own and headless words were sent",
                     cfg_out_data));
    if (check_results && res_out_valid === 1'b1 && res_out_ready) begin
      if (expected_results.size() == 0)
        fail($sformatf("res_out gave %h with no word expected", res_out_data));
      else if (res_out_data !== expected_results[0])
        fail($sformatf("res_out gave %h, expected %h", res_out_data, expected_results[0]));
      if (expected_results.size() > 0) begin
        void'(expected_results.pop_front());
        results_checked++;
      end
    end
  end

  // PROBES
  logic [1:0]  sequencer_state;
  logic [10:0] sequencer_step;
  logic        sequencer_block;
  logic [3:0]  sequencer_rx;
  logic [3:0]  sequencer_tx;
  logic        sequencer_first_pass;

  assign sequencer_state = dut.u_core.u_sequencer.state;
  assign sequencer_step = dut.u_core.u_sequencer.step;
  assign sequencer_block = dut.u_core.u_sequencer.block;
  assign sequencer_rx = dut.u_core.u_sequencer.rx_channel;
  assign sequencer_tx = dut.u_core.u_sequencer.tx_channel;
  assign sequencer_first_pass = dut.u_core.u_sequencer.first_pass;

  logic [3:0] skid_ready;
  logic [3:0] skid_valid;
  logic [1:0] center_valid;

  assign skid_ready = {dut.u_res.u_out_stage.in_ready, dut.u_res.u_in_stage.in_ready,
                       dut.u_cfg.u_out_stage.in_ready, dut.u_cfg.u_in_stage.in_ready};
  assign skid_valid = {dut.u_res.u_out_stage.out_valid, dut.u_res.u_in_stage.out_valid,
                       dut.u_cfg.u_out_stage.out_valid, dut.u_cfg.u_in_stage.out_valid};
  assign center_valid = {dut.u_res.center_valid, dut.u_cfg.center_valid};

  logic sample_offered;
  logic symbol_offered;

  assign sample_offered = dut.u_core.u_sequencer.sample_valid;
  assign symbol_offered = dut.u_core.u_sequencer.symbol_valid;

  // RESET CHECKS
  // The history holds ~rst_n as sampled by the last three rising edges, so bit 1 is the internal
  // reset of the current cycle and bit 2 that of the cycle before.
  logic [2:0] reset_history = '0;
  bit         expect_busy = 1'b0;      // a mid-traffic reset is about to reach the flags
  int         resets_checked = 0;

  localparam string SKID_NAMES [4] = '{"u_cfg.u_in_stage", "u_cfg.u_out_stage", "u_res.u_in_stage",
                                       "u_res.u_out_stage"};

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reset_history <= {reset_history[1:0], ~rst_n};
  end

  function automatic void check_skids(logic ready, string when);
    for (int index = 0; index < 4; index++)
      if (skid_ready[index] !== ready || skid_valid[index] !== 1'b0)
        fail($sformatf("%s %s: in_ready %b out_valid %b, expected %b and 0", SKID_NAMES[index], when,
                       skid_ready[index], skid_valid[index], ready));
  endfunction

  // The sequencer loads block again at estimate start, so a missing reset of it shows at no port.
  // Its reset value is checked here directly.
  function automatic void check_sequencer(string when);
    if (center_valid !== 2'b00)
      fail($sformatf("center registers %s: valid %b (res, cfg), expected 00", when, center_valid));
    if ({sequencer_state, sequencer_step, sequencer_block, sequencer_rx, sequencer_tx,
         sequencer_first_pass} !== '0)
      fail($sformatf("sequencer %s: state %0d step %0d block %b rx %0d tx %0d first_pass %b, expected IDLE and 0",
                     when, sequencer_state, sequencer_step, sequencer_block, sequencer_rx, sequencer_tx,
                     sequencer_first_pass));
  endfunction

  function automatic void check_busy();
    if (skid_valid !== 4'b1111 || skid_ready !== 4'b0000 || center_valid !== 2'b11)
      fail($sformatf("chains not full before reset: out_valid %b in_ready %b center %b", skid_valid,
                     skid_ready, center_valid));
    if (sequencer_state !== 2'd1 || sequencer_block !== 1'b1 || sequencer_rx !== 4'd1
        || sequencer_tx !== 4'd1 || sequencer_step == 0)
      fail($sformatf("sequencer not in its last lag block before reset: state %0d block %b rx %0d tx %0d step %0d",
                     sequencer_state, sequencer_block, sequencer_rx, sequencer_tx, sequencer_step));
  endfunction

  always @(negedge clk) begin
    if (cycle > 2 && dut.u_reset.rst !== reset_history[1])
      fail($sformatf("internal reset %b, expected %b two cycles after rst_n", dut.u_reset.rst,
                     reset_history[1]));

    if (reset_history[0] && !reset_history[1] && expect_busy)
      check_busy();

    if (reset_history[1]) begin
      check_skids(1'b0, "in internal reset");
      if ({cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid} !== 5'b00000)
        fail($sformatf("ports in internal reset: cfg_in_ready %b res_in_ready %b cfg_out_valid %b cfg_out_first %b res_out_valid %b",
                       cfg_in_ready, res_in_ready, cfg_out_valid, cfg_out_first, res_out_valid));
    end

    if (reset_history[1] && reset_history[2])
      check_sequencer("in internal reset");

    if (!reset_history[1] && reset_history[2]) begin
      check_skids(1'b1, "in the first cycle after reset");
      check_sequencer("in the first cycle after reset");
      resets_checked++;
    end
  end

  // IDLE BUFFERS
  // An estimate takes every sample and symbol that it fetched, so the feed and the training memory
  // offer the sequencer nothing while it is idle. The sequencer reads the symbol flag only when it
  // accumulates, so a flag stuck high shows at no port. It is checked here directly.
  bit cleared = 1'b0;              // an internal reset has reached the registers
  bit estimate_seen = 1'b0;        // the sequencer has left IDLE since the last reset
  int idle_cycles_checked = 0;     // idle cycles after an estimate

  always @(posedge clk) begin
    if (dut.u_reset.rst === 1'b1) begin
      cleared <= 1'b1;
      estimate_seen <= 1'b0;
    end else if (sequencer_state !== 2'd0) begin
      estimate_seen <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (cleared && sequencer_state === 2'd0) begin
      if (sample_offered !== 1'b0 || symbol_offered !== 1'b0)
        fail($sformatf("sequencer idle%s: sample_valid %b symbol_valid %b, expected 0 and 0",
                       estimate_seen ? " after an estimate" : "", sample_offered, symbol_offered));
      if (estimate_seen)
        idle_cycles_checked++;
    end
  end

  // REFERENCE ESTIMATE
  logic [127:0] training [32];
  int           sample_i [SAMPLES];
  int           sample_q [SAMPLES];

  function automatic logic [15:0] scale(int sum);
    int rounded;
    rounded = (sum + (1 << (SHIFT - 1))) >>> SHIFT;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  // Received channel 0 against transmit channel 0, lags in drain order
  function automatic void expect_taps(logic [3:0] burst);
    for (int block = 0; block < LAGS / LANES; block++)
      for (int lag = LANES * block + LANES - 1; lag >= LANES * block; lag--) begin
        int sum_i;
        int sum_q;
        sum_i = 0;
        sum_q = 0;
        for (int n = 0; n < SAMPLES; n++) begin
          int a;
          int b;
          int k;
          a = training[n / 64][2 * (n % 64)] ? -1 : 1;
          b = training[n / 64][2 * (n % 64) + 1] ? -1 : 1;
          k = (n + lag) % SAMPLES;
          sum_i += a * sample_i[k] + b * sample_q[k];
          sum_q += a * sample_q[k] - b * sample_i[k];
        end
        expected_results.push_back({2'd0, STRAP, burst, 4'd0, 4'd0, 8'(lag), 6'd0, scale(sum_i),
                                    scale(sum_q)});
      end
  endfunction

  function automatic void push_burst();
    for (int n = 0; n < SAMPLES; n++) begin
      logic [191:0] bus;
      for (int part = 0; part < 6; part++)
        bus[32 * part +: 32] = random_word();
      sample_i[n] = int'($signed(bus[15:8]));
      sample_q[n] = int'($signed(bus[7:0]));
      sample_queue.push_back({n == 0, bus});
    end
  endfunction

  // HELPERS
  task automatic wait_cfg_taken();
    while (cfg_queue.size() > 0)
      @(posedge clk);
    repeat (10) @(posedge clk);
  endtask

  task automatic write_registers(logic [31:0] control, logic [31:0] shift, logic [31:0] mode);
    logic [31:0] payload [$];
    payload = '{control, shift, mode};
    push_packet(header(STRAP, REGISTER_WRITE, 3, CONTROL_ADDRESS), payload);
  endtask

  // MAIN SEQUENCE
  initial begin
    logic [31:0] payload [$];

    // reset from the start state
    // The design's assertions are held off for the first edges. They are guarded by the internal
    // reset, which starts at a random value and is known only from the third edge.
    $assertoff;
    repeat (3) @(posedge clk);
    $asserton;
    repeat (RESET_CYCLES - 3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // training for transmit channels 0 and 1
    for (int word = 0; word < 32; word++) begin
      training[word] = {random_word(), random_word(), random_word(), random_word()};
      for (int part = 0; part < 4; part++)
        payload.push_back(training[word][32 * part +: 32]);
    end
    push_packet(header(STRAP, TRAINING_WRITE, payload.size(), 16'h0000), payload);
    write_registers(1, SHIFT, 8'h11);
    wait_cfg_taken();

    // estimate with traffic on the result chain
    upstream_on = 1'b1;
    res_ready_percent = 75;
    push_burst();
    while (!(sequencer_rx == 4'd1 && sequencer_tx == 4'd1 && sequencer_block == 1'b1
             && sequencer_step >= 11'd300))
      @(posedge clk);

    // fill both chains behind held outputs
    res_ready_percent = 0;
    cfg_ready_on = 1'b0;
    payload.delete();
    repeat (40) payload.push_back(random_word());
    push_packet(header(NEIGHBOR, REGISTER_WRITE, payload.size(), 16'h0010), payload);
    repeat (40) @(posedge clk);

    // reset in mid-traffic
    // The words still queued keep being offered through reset. The result word is taken in the first
    // cycle after it, and the configuration words have no header, so they are all discarded.
    expect_busy = 1'b1;
    @(negedge clk) rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    expect_busy = 1'b0;
    upstream_on = 1'b0;
    check_results = 1'b1;
    res_ready_percent = 75;
    cfg_ready_on = 1'b1;

    // new estimate after reset
    write_registers(1, SHIFT, 8'h00);
    wait_cfg_taken();
    push_burst();
    expect_taps(4'd0);
    while (expected_results.size() > 0)
      @(posedge clk);
    repeat (100) @(posedge clk);

    if (resets_checked != 2)
      fail($sformatf("%0d resets checked, expected 2", resets_checked));
    if (idle_cycles_checked == 0)
      fail("the sequencer was never idle after an estimate");
    if (results_checked != LAGS + 1)
      fail($sformatf("%0d result words checked after reset, expected %0d", results_checked, LAGS + 1));
    $display("reset state: %0d cycles, %0d resets checked, %0d result words checked after reset, %0d idle cycles checked after an estimate",
             cycle, resets_checked, results_checked, idle_cycles_checked);
    finish_bench();
  end

endmodule
