`timescale 1ns / 1ps

module port_edges_tb;

  localparam int SAMPLES = 1024;
  localparam int LAGS = 192;
  localparam int LANES = 96;
  localparam int PASS_CYCLES = SAMPLES + LANES;
  localparam int RESET_CYCLES = 16;            // specified minimum
  localparam logic [3:0] STRAP = 4'd1;
  localparam logic [3:0] BROADCAST = 4'd15;

  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ = 2;
  localparam int OP_TRAIN_WRITE = 3;
  localparam int OP_TRAIN_READ = 4;

  localparam int REG_ID = 0;
  localparam int REG_CONTROL = 1;
  localparam int REG_SHIFT = 2;
  localparam int REG_MODE = 3;
  localparam int REG_STATUS = 4;
  localparam int REG_OVERRUN_COUNT = 6;
  localparam int REG_BURST = 7;

  // EDGES UNDER TEST
  // Counted from the port event as in the specification's table of cycles at the ports.
  localparam int WRITE_EDGE = 1;               // register write, from its payload word
  localparam int READ_EDGE = 1;                // register read, from its header
  localparam int ENABLE_EDGE = 0;              // frame start sees CONTROL.enable
  localparam int BUSY_EDGE = 1;                // accepted frame start sets capture_busy and BURST
  localparam int OVERRUN_EDGE = 2;             // overrun counted and flagged
  localparam int COPY_EDGE = 1025;             // SHIFT and MODE copied for the estimate
  localparam int BUSY_FALL_EDGE = 2148;        // capture_busy falls, plus 1,120 a further pass
  localparam int TAP_EDGE = 2164;              // tap 0 leaves on res_out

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
  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state = 32'h6b8b_4567;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // RUN RESULT
  longint edge_count = 0;
  longint watchdog_edge = 200000;
  int     errors = 0;
  int     checks = 0;
  string  trial = "power-up";

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("ERROR %s, edge %0d: %s", trial, edge_count, text);
  endfunction

  function automatic void expect_value(string what, longint seen, longint expected);
    checks++;
    if (seen != expected)
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
  endfunction

  function automatic void finish_bench();
    $display("port edges: %0d checks, %0d errors, %0d edges", checks, errors, edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("port edge checks failed");
    end
    $finish;
  endfunction

  // STIMULUS
  // Every queued word and sample names the edge at which it must be taken, or 0 for the first
  // edge at which the port takes it.
  typedef struct {
    logic        first;
    logic [31:0] data;
    longint      at;
  } cfg_word_t;

  typedef struct {
    logic         frame;
    logic [191:0] data;
    longint       at;
  } sample_t;

  typedef struct {
    logic [63:0] word;
    longint      at;
  } result_t;

  cfg_word_t cfg_queue [$];
  sample_t   sample_queue [$];
  result_t   results [$];
  longint    header_taken [$];        // edge of every header taken at cfg_in
  longint    reset_from = 1;          // first edge that samples rst_n low
  longint    reset_length = RESET_CYCLES;
  longint    upstream_from = 0;       // first edge at which res_in offers words, 0 for none
  int        upstream_serial = 0;

  // Registers after each edge, read from the register file, against which read replies are judged
  logic [31:0] control_after [longint];
  logic [31:0] status_after [longint];
  logic [31:0] overrun_after [longint];
  logic [31:0] burst_after [longint];
  bit          ready_at [longint];    // cfg_in_ready as sampled at each edge

  logic [31:0] control_now;
  logic [31:0] status_now;
  logic [31:0] overrun_now;
  logic [31:0] burst_now;

  assign control_now = {31'd0, dut.u_regs.ctl_enable};
  assign status_now = {21'd0, dut.u_regs.overrun_seen, dut.u_regs.train_error_seen, dut.u_regs.drop_seen,
                       5'd0, dut.u_regs.taps_pending, dut.u_regs.computing, dut.u_regs.capture_busy};
  assign overrun_now = {16'd0, dut.u_regs.overrun_count};
  assign burst_now = {28'd0, dut.u_regs.burst_next};

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // PORT DRIVERS
  // Inputs change at the falling edge, so a word driven here is taken, or not, at the next rising
  // edge. Every ready and valid of the design comes from a register, so that transfer is known here.
  always @(negedge clk) begin
    longint next_edge;
    next_edge = edge_count + 1;

    if (edge_count > watchdog_edge) begin
      fail($sformatf("watchdog at edge %0d", watchdog_edge));
      finish_bench();
    end

    // reset
    rst_n = !(next_edge >= reset_from && next_edge < reset_from + reset_length);

    // configuration input
    cfg_in_valid = 1'b0;
    cfg_in_first = 1'b0;
    cfg_in_data = '0;
    ready_at[next_edge] = cfg_in_ready === 1'b1;
    while (cfg_queue.size() > 0 && cfg_queue[0].at != 0 && cfg_queue[0].at < next_edge) begin
      fail($sformatf("bench: word %h due at edge %0d was not sent", cfg_queue[0].data, cfg_queue[0].at));
      void'(cfg_queue.pop_front());
    end
    if (cfg_queue.size() > 0 && (cfg_queue[0].at == 0 || cfg_queue[0].at == next_edge)) begin
      cfg_in_valid = 1'b1;
      cfg_in_first = cfg_queue[0].first;
      cfg_in_data = cfg_queue[0].data;
      if (cfg_in_ready === 1'b1) begin
        if (cfg_queue[0].first)
          header_taken.push_back(next_edge);
        void'(cfg_queue.pop_front());
      end else if (cfg_queue[0].at != 0) begin
        fail($sformatf("cfg_in_ready low at edge %0d, at which word %h was due", next_edge, cfg_queue[0].data));
        void'(cfg_queue.pop_front());
      end
    end

    // sample bus
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_data = '0;
    while (sample_queue.size() > 0 && sample_queue[0].at < next_edge) begin
      fail($sformatf("bench: sample due at edge %0d was not sent", sample_queue[0].at));
      void'(sample_queue.pop_front());
    end
    if (sample_queue.size() > 0 && sample_queue[0].at == next_edge) begin
      smp_valid = 1'b1;
      smp_frame = sample_queue[0].frame;
      smp_data = sample_queue[0].data;
      void'(sample_queue.pop_front());
    end

    // result input
    res_in_valid = 1'b0;
    res_in_data = '0;
    if (upstream_from != 0 && next_edge >= upstream_from) begin
      res_in_valid = 1'b1;
      res_in_data = {2'b11, 30'd0, 32'(upstream_serial)};
      if (res_in_ready === 1'b1)
        upstream_serial++;
    end

    // east neighbor, always ready
    cfg_out_ready = 1'b1;
    res_out_ready = 1'b1;
    if (res_out_valid === 1'b1)
      results.push_back('{res_out_data, next_edge});

    // registers after the last edge
    control_after[edge_count] = control_now;
    status_after[edge_count] = status_now;
    overrun_after[edge_count] = overrun_now;
    burst_after[edge_count] = burst_now;
  end

  // PACKETS
  function automatic logic [31:0] header(logic [3:0] instance_id, int opcode, int count, int address);
    return {instance_id, opcode[3:0], count[7:0], address[15:0]};
  endfunction

  // Header at the first free edge, or at edge at with the payload on the edges after it
  function automatic void push_packet(logic [31:0] first_word, logic [31:0] payload [$], longint at = 0);
    cfg_queue.push_back('{1'b1, first_word, at});
    foreach (payload[index])
      cfg_queue.push_back('{1'b0, payload[index], at == 0 ? 0 : at + 1 + index});
  endfunction

  function automatic void write_register(int address, logic [31:0] value, longint at = 0);
    push_packet(header(STRAP, OP_REG_WRITE, 1, address), '{value}, at);
  endfunction

  // A register write whose only payload word is taken at edge payload_at
  function automatic void write_register_at(int address, logic [31:0] value, longint payload_at);
    write_register(address, value, payload_at - 1);
  endfunction

  function automatic void ask_register(int address, longint at = 0);
    logic [31:0] none [$];
    push_packet(header(STRAP, OP_REG_READ, 0, address), none, at);
  endfunction

  // TRAINING AND SAMPLES
  logic [127:0] training [256];
  int           sample_i [12][SAMPLES];
  int           sample_q [12][SAMPLES];
  logic [191:0] burst_bus [SAMPLES];

  // A packet a transmit channel
  function automatic void load_training(int channels);
    for (int channel = 0; channel < channels; channel++) begin
      logic [31:0] payload [$];
      for (int word = 16 * channel; word < 16 * channel + 16; word++) begin
        training[word] = {random_word(), random_word(), random_word(), random_word()};
        for (int part = 0; part < 4; part++)
          payload.push_back(training[word][32 * part +: 32]);
      end
      push_packet(header(STRAP, OP_TRAIN_WRITE, payload.size(), 16 * channel), payload);
    end
  endfunction

  function automatic void new_burst();
    for (int n = 0; n < SAMPLES; n++) begin
      for (int part = 0; part < 6; part++)
        burst_bus[n][32 * part +: 32] = random_word();
      for (int channel = 0; channel < 12; channel++) begin
        sample_i[channel][n] = int'($signed(burst_bus[n][16 * channel + 8 +: 8]));
        sample_q[channel][n] = int'($signed(burst_bus[n][16 * channel +: 8]));
      end
    end
  endfunction

  // The burst's samples on consecutive edges from first, sample frame_at also flagged
  function automatic void push_burst(longint first, int frame_at = -1);
    for (int n = 0; n < SAMPLES; n++)
      sample_queue.push_back('{n == 0 || n == frame_at, burst_bus[n], first + n});
  endfunction

  function automatic void push_frame(longint at);
    logic [191:0] bus;
    for (int part = 0; part < 6; part++)
      bus[32 * part +: 32] = random_word();
    sample_queue.push_back('{1'b1, bus, at});
  endfunction

  // REFERENCE TAPS
  function automatic logic [15:0] scale(int sum, int shift);
    int rounded;
    rounded = (shift == 0) ? sum : (sum + (1 << (shift - 1))) >>> shift;
    if (rounded > 32767)
      rounded = 32767;
    if (rounded < -32768)
      rounded = -32768;
    return rounded[15:0];
  endfunction

  // Tap j of an estimate, in the order the taps leave
  function automatic logic [63:0] reference_tap(int j, int tx_last, logic [3:0] burst, int shift);
    int pass;
    int rx;
    int tx;
    int lag;
    int sum_i;
    int sum_q;
    pass = j / LANES;
    rx = pass / (2 * (tx_last + 1));
    tx = (pass / 2) % (tx_last + 1);
    lag = LANES * (pass % 2) + LANES - 1 - j % LANES;
    sum_i = 0;
    sum_q = 0;
    for (int n = 0; n < SAMPLES; n++) begin
      int a;
      int b;
      int k;
      a = training[16 * tx + n / 64][2 * (n % 64)] ? -1 : 1;
      b = training[16 * tx + n / 64][2 * (n % 64) + 1] ? -1 : 1;
      k = (n + lag) % SAMPLES;
      sum_i += a * sample_i[rx][k] + b * sample_q[rx][k];
      sum_q += a * sample_q[rx][k] - b * sample_i[rx][k];
    end
    return {2'd0, STRAP, burst, 4'(rx), 4'(tx), 8'(lag), 6'd0, scale(sum_i, shift), scale(sum_q, shift)};
  endfunction

  // RESULTS
  function automatic int count_kind(int kind);
    int count;
    count = 0;
    foreach (results[index])
      if (results[index].word[63:62] == kind)
        count++;
    return count;
  endfunction

  // Taps of one estimate, all and in order, with their values, and with the edge of each when timed
  function automatic void check_taps(string name, longint frame, int taps, int tx_last, logic [3:0] burst,
                                     int shift, bit timed);
    int j;
    int late;
    j = 0;
    late = 0;
    foreach (results[index]) begin
      if (results[index].word[63:62] != 2'd0)
        continue;
      if (j < taps) begin
        logic [63:0] expected;
        longint      edge_expected;
        expected = reference_tap(j, tx_last, burst, shift);
        checks++;
        if (results[index].word !== expected)
          fail($sformatf("%s tap %0d: %h, expected %h", name, j, results[index].word, expected));
        if (timed) begin
          edge_expected = frame + TAP_EDGE + PASS_CYCLES * (j / LANES) + j % LANES;
          checks++;
          if (results[index].at != edge_expected) begin
            late++;
            if (late <= 3)
              fail($sformatf("%s tap %0d left at F + %0d, expected F + %0d", name, j,
                             results[index].at - frame, edge_expected - frame));
          end
        end
      end
      j++;
    end
    expect_value({name, ": taps"}, j, taps);
    if (timed && late == 0 && j == taps)
      $display("MEASURE %s: all %0d taps left at F + %0d + %0d floor(j / %0d) + (j mod %0d)", name, taps,
               TAP_EDGE, PASS_CYCLES, LANES, LANES);
  endfunction

  // Data of a read's reply, counting the replies to one address from 0
  function automatic logic [31:0] reply_data(int address, int occurrence, logic [31:0] mask);
    int seen;
    seen = 0;
    foreach (results[index])
      if (results[index].word[63:62] == 2'd1 && results[index].word[47:32] == address) begin
        if (seen == occurrence)
          return results[index].word[31:0] & mask;
        seen++;
      end
    fail($sformatf("no reply %0d to a read of address %0d", occurrence, address));
    return 'x;
  endfunction

  function automatic logic [31:0] register_after(int address, longint at);
    case (address)
      REG_CONTROL:       return control_after[at];
      REG_STATUS:        return status_after[at] & 32'h7ff;
      REG_OVERRUN_COUNT: return overrun_after[at];
      REG_BURST:         return burst_after[at];
      default:           return 'x;
    endcase
  endfunction

  // A reply against the register file after the edge that the read must sample, shown beside
  // the edges on either side
  function automatic void judge_read(string name, int address, longint asked, int occurrence = 0);
    logic [31:0] data;
    logic [31:0] mask;
    mask = (address == REG_STATUS) ? 32'h7ff : 32'hffff_ffff;
    data = reply_data(address, occurrence, mask);
    checks++;
    if (data !== register_after(address, asked + READ_EDGE))
      fail($sformatf("%s: read taken at W returned %h; registers after W %h, W + 1 %h, W + 2 %h", name, data,
                     register_after(address, asked), register_after(address, asked + 1),
                     register_after(address, asked + 2)));
    $display("MEASURE %s: read of %0d taken at W returned %h; after W %h, after W + 1 %h, after W + 2 %h",
             name, address, data, register_after(address, asked), register_after(address, asked + 1),
             register_after(address, asked + 2));
  endfunction

  // TRIALS
  task automatic wait_edge(longint target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  task automatic wait_cfg_sent();
    while (cfg_queue.size() > 0)
      @(negedge clk);
    repeat (20) @(negedge clk);
  endtask

  // A reset of the specified length, after which the chains are empty and every edge is free
  task automatic begin_trial(string name, logic [3:0] strap = STRAP);
    start_reset(name, strap);
    wait_edge(reset_from + RESET_CYCLES + 4);
  endtask

  // Returns in internal reset, with nothing left of the last trial
  task automatic start_reset(string name, logic [3:0] strap);
    wait_edge(edge_count + 2);
    trial = name;
    watchdog_edge = edge_count + 100000;
    cfg_queue.delete();
    sample_queue.delete();
    upstream_from = 0;
    strap_id = strap;
    reset_from = edge_count + 2;
    reset_length = RESET_CYCLES;
    wait_edge(reset_from + 4);
    results.delete();
    header_taken.delete();
    control_after.delete();
    status_after.delete();
    overrun_after.delete();
    burst_after.delete();
    ready_at.delete();
  endtask

  // Enable, shift and mode written, then training for the channels the mode uses
  task automatic setup(logic enable, int shift, logic [7:0] mode);
    write_register(REG_CONTROL, enable);
    write_register(REG_SHIFT, shift);
    write_register(REG_MODE, mode);
    load_training(int'(mode[7:4]) + 1);
    wait_cfg_sent();
  endtask

  // Register read and frame start: the read sees the registers after W + 1, capture_busy and
  // BURST change at F + 1
  task automatic trial_read(int address, int offset);
    longint frame;
    string  name;
    name = $sformatf("read of %0d at F%0s%0d", address, offset < 0 ? " - " : " + ", offset < 0 ? -offset : offset);
    begin_trial(name);
    setup(1'b1, 0, 8'h00);
    frame = edge_count + 20;
    new_burst();
    push_burst(frame);
    ask_register(address, frame + offset);
    wait_edge(frame + 40);
    judge_read(name, address, frame + offset);
    expect_value({name, ": value"}, reply_data(address, 0, 32'h1),
                 (frame + offset + READ_EDGE >= frame + BUSY_EDGE) ? 1 : 0);
  endtask

  // CONTROL.enable as the frame start sees it: a write whose payload is taken at X - 1 counts
  task automatic trial_enable(logic from, int payload_offset);
    longint capture;
    longint frame;
    string  name;
    name = $sformatf("enable %0d to %0d, payload at X - %0d", from, !from, -payload_offset);
    begin_trial(name);
    setup(from, 0, 8'h00);
    new_burst();
    capture = edge_count + 20;
    frame = capture + 40;
    if (from)
      push_burst(capture, frame - capture);
    else
      push_frame(frame);
    write_register_at(REG_CONTROL, !from, frame + payload_offset);
    wait_edge(frame + 20);
    ask_register(REG_BURST);
    ask_register(REG_OVERRUN_COUNT);
    ask_register(REG_STATUS);
    wait_cfg_sent();

    // the write itself, its payload taken at W
    expect_value({name, ": CONTROL before the write's edge"}, control_after[frame + payload_offset + WRITE_EDGE - 1], from);
    expect_value({name, ": CONTROL after the write's edge"}, control_after[frame + payload_offset + WRITE_EDGE], !from);
    if (!from) begin
      // accepted when the write counts
      expect_value({name, ": BURST"}, reply_data(REG_BURST, 0, '1), (payload_offset + 1 <= ENABLE_EDGE) ? 1 : 0);
      expect_value({name, ": OVERRUN_COUNT"}, reply_data(REG_OVERRUN_COUNT, 0, '1), 0);
    end else begin
      // counted as an overrun when the clearing write does not count
      expect_value({name, ": BURST"}, reply_data(REG_BURST, 0, '1), 1);
      expect_value({name, ": OVERRUN_COUNT"}, reply_data(REG_OVERRUN_COUNT, 0, '1),
                   (payload_offset + 1 <= ENABLE_EDGE) ? 0 : 1);
      expect_value({name, ": overrun_seen"}, reply_data(REG_STATUS, 0, 32'h400) >> 10,
                   (payload_offset + 1 <= ENABLE_EDGE) ? 0 : 1);
    end
    $display("MEASURE %s: CONTROL after W %0d, after W + 1 %0d; BURST %0d, OVERRUN_COUNT %0d", name,
             control_after[frame + payload_offset], control_after[frame + payload_offset + 1],
             reply_data(REG_BURST, 0, '1), reply_data(REG_OVERRUN_COUNT, 0, '1));
  endtask

  // Overrun: counted and flagged at X + 2
  task automatic trial_overrun(int address, int offset);
    longint capture;
    longint frame;
    string  name;
    name = $sformatf("overrun, read of %0d at X + %0d", address, offset);
    begin_trial(name);
    setup(1'b1, 0, 8'h00);
    new_burst();
    capture = edge_count + 20;
    frame = capture + 30;
    push_burst(capture, frame - capture);
    ask_register(address, frame + offset);
    wait_edge(frame + 40);
    judge_read(name, address, frame + offset);
    expect_value({name, ": value"}, reply_data(address, 0, address == REG_STATUS ? 32'h400 : '1) != 0,
                 (offset + READ_EDGE >= OVERRUN_EDGE) ? 1 : 0);
  endtask

  // SHIFT and MODE copies: a write taking effect at F + 1,025 counts for the next estimate
  task automatic trial_shift(int payload_offset);
    longint frame;
    string  name;
    int     effect;
    name = $sformatf("SHIFT 0 to 4, payload at F + %0d", payload_offset);
    begin_trial(name);
    setup(1'b1, 0, 8'h00);
    new_burst();
    frame = edge_count + 20;
    push_burst(frame);
    write_register_at(REG_SHIFT, 4, frame + payload_offset);
    effect = payload_offset + 1;
    wait_edge(frame + TAP_EDGE + PASS_CYCLES + LANES + 20);
    check_taps(name, frame, LAGS, 0, 0, effect < COPY_EDGE ? 4 : 0, 1'b1);
  endtask

  task automatic trial_mode(int payload_offset);
    longint frame;
    string  name;
    int     effect;
    int     taps;
    name = $sformatf("MODE 0x01 to 0x00, payload at F + %0d", payload_offset);
    begin_trial(name);
    setup(1'b1, 0, 8'h01);
    new_burst();
    frame = edge_count + 20;
    push_burst(frame);
    write_register_at(REG_MODE, 8'h00, frame + payload_offset);
    effect = payload_offset + 1;
    taps = effect < COPY_EDGE ? LAGS : 2 * LAGS;
    wait_edge(frame + TAP_EDGE + 3 * PASS_CYCLES + LANES + 20);
    check_taps(name, frame, taps, 0, 0, 0, 1'b1);
  endtask

  // The fall of capture_busy, and the first edge at which the next frame start is accepted
  task automatic trial_busy_fall(logic [7:0] mode, int offset);
    longint frame;
    longint fall;
    string  name;
    int     passes;
    bit     accepted;
    passes = 2 * (int'(mode[3:0]) + 1) * (int'(mode[7:4]) + 1);
    name = $sformatf("MODE 0x%h (P = %0d), next frame start at E%0s%0d", mode, passes,
                     offset < 0 ? " - " : " + ", offset < 0 ? -offset : offset);
    begin_trial(name);
    setup(1'b1, 0, mode);
    new_burst();
    frame = edge_count + 20;
    fall = frame + BUSY_FALL_EDGE + PASS_CYCLES * (passes - 1);
    push_burst(frame);
    push_frame(fall + offset);
    ask_register(REG_STATUS, fall + offset - 1);   // sees the registers after E + offset
    watchdog_edge = fall + 4000;
    wait_edge(fall + offset + 20);
    ask_register(REG_BURST);
    ask_register(REG_OVERRUN_COUNT);
    wait_cfg_sent();
    accepted = offset >= 0;
    judge_read(name, REG_STATUS, fall + offset - 1);
    expect_value({name, ": capture_busy after E + offset"}, reply_data(REG_STATUS, 0, 32'h1), offset >= 0 ? 0 : 1);
    expect_value({name, ": BURST"}, reply_data(REG_BURST, 0, '1), accepted ? 2 : 1);
    expect_value({name, ": OVERRUN_COUNT"}, reply_data(REG_OVERRUN_COUNT, 0, '1), accepted ? 0 : 1);
    $display("MEASURE %s: E = F + %0d, capture_busy after E%0s%0d %0d, BURST %0d, OVERRUN_COUNT %0d", name,
             fall - frame, offset < 0 ? " - " : " + ", offset < 0 ? -offset : offset,
             reply_data(REG_STATUS, 0, 32'h1), reply_data(REG_BURST, 0, '1), reply_data(REG_OVERRUN_COUNT, 0, '1));
  endtask

  // Taps leaving on res_out, every tap of a larger estimate
  task automatic trial_taps(logic [7:0] mode);
    longint frame;
    string  name;
    int     passes;
    passes = 2 * (int'(mode[3:0]) + 1) * (int'(mode[7:4]) + 1);
    name = $sformatf("taps of MODE 0x%h", mode);
    begin_trial(name);
    setup(1'b1, 0, mode);
    new_burst();
    frame = edge_count + 20;
    push_burst(frame);
    watchdog_edge = frame + TAP_EDGE + PASS_CYCLES * passes + 4000;
    wait_edge(frame + TAP_EDGE + PASS_CYCLES * (passes - 1) + LANES + 20);
    check_taps(name, frame, passes * LANES, int'(mode[7:4]), 0, 0, 1'b1);
  endtask

  // MODE stores and reads back the clamped value
  task automatic trial_mode_read_back();
    logic [7:0] written [4] = '{8'hcc, 8'h0d, 8'hf3, 8'h5a};
    logic [7:0] stored [4] = '{8'hbb, 8'h0b, 8'hb3, 8'h5a};
    begin_trial("MODE read-back");
    foreach (written[index]) begin
      write_register(REG_MODE, written[index]);
      ask_register(REG_MODE);
    end
    wait_cfg_sent();
    foreach (written[index]) begin
      expect_value($sformatf("MODE 0x%h read back", written[index]), reply_data(REG_MODE, index, '1), stored[index]);
      $display("MEASURE MODE written 0x%h reads 0x%h", written[index], reply_data(REG_MODE, index, '1));
    end
  endtask

  // A register write that runs past 0xFFFF continues at 0x0000
  task automatic trial_address_wrap();
    begin_trial("register write past 0xFFFF");
    push_packet(header(STRAP, OP_REG_WRITE, 5, 16'hfffe), '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h1, 32'h9});
    ask_register(REG_ID);
    ask_register(REG_CONTROL);
    ask_register(REG_SHIFT);
    ask_register(REG_MODE);
    ask_register(16'hffff);
    wait_cfg_sent();
    expect_value("ID after the wrapped write", reply_data(REG_ID, 0, 32'h0000_ffff), {8'(LANES), 4'd0, STRAP});
    expect_value("CONTROL after the wrapped write", reply_data(REG_CONTROL, 0, '1), 1);
    expect_value("SHIFT after the wrapped write", reply_data(REG_SHIFT, 0, '1), 9);
    expect_value("MODE after the wrapped write", reply_data(REG_MODE, 0, '1), 8'hbb);
    expect_value("0xFFFF after the wrapped write", reply_data(16'hffff, 0, '1), 0);
    $display("MEASURE write of 5 words at 0xFFFE: CONTROL %0d, SHIFT %0d, MODE 0x%h", reply_data(REG_CONTROL, 0, '1),
             reply_data(REG_SHIFT, 0, '1), reply_data(REG_MODE, 0, '1));
  endtask

  // Frame starts inside and after a capture, with CONTROL.enable cleared in mid-capture or kept set
  task automatic trial_frame_enable(logic keep_enable);
    longint frame;
    string  name;
    name = keep_enable ? "frame starts with enable set" : "frame starts with enable clear";
    begin_trial(name);
    setup(1'b1, 0, 8'h00);
    new_burst();
    frame = edge_count + 20;
    push_burst(frame, 500);
    if (!keep_enable)
      write_register_at(REG_CONTROL, 0, frame + 100);
    push_frame(frame + 1500);
    wait_edge(frame + TAP_EDGE + PASS_CYCLES + LANES + 20);
    check_taps(name, frame, LAGS, 0, 0, 0, 1'b1);
    push_frame(edge_count + 10);
    wait_edge(edge_count + 20);
    ask_register(REG_OVERRUN_COUNT);
    ask_register(REG_STATUS);
    ask_register(REG_BURST);
    wait_cfg_sent();
    expect_value({name, ": OVERRUN_COUNT"}, reply_data(REG_OVERRUN_COUNT, 0, '1), keep_enable ? 2 : 0);
    expect_value({name, ": overrun_seen"}, reply_data(REG_STATUS, 0, 32'h400) >> 10, keep_enable ? 1 : 0);
    expect_value({name, ": BURST"}, reply_data(REG_BURST, 0, '1), keep_enable ? 2 : 1);
    $display("MEASURE %s: sample 500 flagged, 192 taps as the model's; OVERRUN_COUNT %0d, overrun_seen %0d, BURST %0d",
             name, reply_data(REG_OVERRUN_COUNT, 0, '1), reply_data(REG_STATUS, 0, 32'h400) >> 10,
             reply_data(REG_BURST, 0, '1));
  endtask

  // A training group completed just before a reset
  task automatic trial_training_reset(int last_offset);
    logic [31:0] payload [$];
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] read_word;
    longint last;
    string  name;
    name = $sformatf("training group, last word at R0 + %0d", last_offset);
    begin_trial(name);
    old_word = {random_word(), random_word(), random_word(), random_word()};
    new_word = {random_word(), random_word(), random_word(), random_word()};
    for (int part = 0; part < 4; part++)
      payload.push_back(old_word[32 * part +: 32]);
    push_packet(header(STRAP, OP_TRAIN_WRITE, 4, 5), payload);
    wait_cfg_sent();
    payload.delete();
    for (int part = 0; part < 4; part++)
      payload.push_back(new_word[32 * part +: 32]);
    last = edge_count + 20;
    push_packet(header(STRAP, OP_TRAIN_WRITE, 4, 5), payload, last - 4);
    reset_from = last - last_offset;
    reset_length = RESET_CYCLES;
    wait_edge(reset_from + RESET_CYCLES + 4);
    expect_value({name, ": cfg_in_ready at R0 + 1"}, ready_at[reset_from + 1], 1);
    expect_value({name, ": cfg_in_ready at R0 + 2"}, ready_at[reset_from + 2], 0);
    results.delete();
    payload.delete();
    push_packet(header(STRAP, OP_TRAIN_READ, 0, 5), payload);
    wait_cfg_sent();
    foreach (results[index])
      if (results[index].word[63:62] == 2'd2)
        read_word[32 * results[index].word[49:48] +: 32] = results[index].word[31:0];
    expect_value({name, ": training replies"}, count_kind(2), 4);
    checks++;
    if (read_word !== (last_offset <= 0 ? new_word : old_word))
      fail($sformatf("%s: word 5 reads %h, written %h before, %h in the group", name, read_word, old_word, new_word));
    $display("MEASURE %s: word 5 %s; cfg_in_ready sampled at R0 + 1 %0d, at R0 + 2 %0d", name,
             read_word === new_word ? "written" : read_word === old_word ? "unchanged" : "neither",
             ready_at[reset_from + 1], ready_at[reset_from + 2]);
  endtask

  // Arbitration after reset: the first local word waits for strap_id upstream words
  task automatic trial_arbitration(bit upstream);
    logic [31:0] none [$];
    string       name;
    int          ahead;
    int          replies;
    name = upstream ? "strap 15, upstream words from reset" : "strap 15, result chain idle";
    start_reset(name, BROADCAST);
    if (upstream)
      upstream_from = reset_from + RESET_CYCLES;
    push_packet(header(BROADCAST, OP_REG_READ, 0, REG_ID), none);
    push_packet(header(BROADCAST, OP_REG_READ, 0, REG_BURST), none);
    wait_edge(reset_from + RESET_CYCLES + 100);
    upstream_from = 0;
    wait_edge(edge_count + 10);
    ahead = 0;
    replies = 0;
    expect_value({name, ": headers taken"}, header_taken.size(), 2);
    foreach (results[index]) begin
      if (results[index].word[63:62] == 2'd3) begin
        ahead++;
      end else if (replies < header_taken.size()) begin
        replies++;
        $display("MEASURE %s: reply %0d on res_out at W + %0d, header taken at reset end + %0d, after %0d upstream words",
                 name, replies, results[index].at - header_taken[replies - 1],
                 header_taken[replies - 1] - (reset_from + RESET_CYCLES), ahead);
        if (upstream)
          expect_value($sformatf("%s: upstream words ahead of reply %0d", name, replies), ahead, 15);
        ahead = 0;
      end
    end
    expect_value({name, ": replies"}, replies, 2);
  endtask

  // MAIN SEQUENCE
  logic [7:0] busy_modes [$] = '{8'h00, 8'h01, 8'h10, 8'h21, 8'hbb};

  initial begin
    // The design's assertions are held off until the internal reset is known.
    $assertoff;
    repeat (3) @(posedge clk);
    $asserton;

    trial_mode_read_back();
    trial_address_wrap();

    trial_read(REG_STATUS, -1);
    trial_read(REG_STATUS, 0);
    trial_read(REG_BURST, -1);
    trial_read(REG_BURST, 0);

    trial_enable(1'b0, -1);
    trial_enable(1'b0, 0);
    trial_enable(1'b1, -1);
    trial_enable(1'b1, 0);

    trial_overrun(REG_OVERRUN_COUNT, 0);
    trial_overrun(REG_OVERRUN_COUNT, 1);
    trial_overrun(REG_STATUS, 0);
    trial_overrun(REG_STATUS, 1);

    trial_shift(COPY_EDGE - 2);
    trial_shift(COPY_EDGE - 1);
    trial_mode(COPY_EDGE - 2);
    trial_mode(COPY_EDGE - 1);

    foreach (busy_modes[index]) begin
      trial_busy_fall(busy_modes[index], -1);
      trial_busy_fall(busy_modes[index], 0);
    end

    trial_taps(8'h11);
    trial_taps(8'hbb);

    trial_frame_enable(1'b0);
    trial_frame_enable(1'b1);

    trial_training_reset(0);
    trial_training_reset(1);

    trial_arbitration(1'b0);
    trial_arbitration(1'b1);

    finish_bench();
  end

endmodule
