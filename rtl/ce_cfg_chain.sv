// Configuration chain with the packet parser, register and training access.
module ce_cfg_chain (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,
  input  logic [3:0]   strap_id,

  // West port
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [31:0]  in_data,
  output logic         in_ready,

  // East port
  output logic         out_valid,
  output logic         out_first,
  output logic [31:0]  out_data,
  input  logic         out_ready,

  // Register file
  output logic         write_valid,
  output logic [15:0]  write_address,
  output logic [31:0]  write_data,
  output logic [15:0]  read_address,
  input  logic [31:0]  read_data,
  output logic         drop,

  // Training memory
  output logic         train_wr_valid,
  output logic [7:0]   train_wr_addr,
  output logic [127:0] train_wr_data,
  output logic         train_rd_valid,
  output logic [7:0]   train_rd_addr,
  input  logic         train_rd_ready,
  input  logic         train_rd_resp_valid,
  input  logic [127:0] train_rd_resp_data,

  // Read replies to the result chain
  output logic         reply_valid,
  output logic [63:0]  reply_data,
  input  logic         reply_ready
);

  localparam logic [3:0] BROADCAST = 4'd15;

  localparam logic [3:0] OPCODE_REGISTER_WRITE = 4'd1;
  localparam logic [3:0] OPCODE_REGISTER_READ  = 4'd2;
  localparam logic [3:0] OPCODE_TRAINING_WRITE = 4'd3;
  localparam logic [3:0] OPCODE_TRAINING_READ  = 4'd4;

  logic         word_valid;
  logic         word_ready;
  logic         word_first;
  logic [31:0]  word_data;
  logic         take;

  logic [3:0]   header_instance;
  logic [3:0]   header_opcode;
  logic [7:0]   header_count;
  logic [15:0]  header_address;
  logic         header_consume;
  logic         header_forward;

  logic [7:0]   remaining;                // payload words still to come
  logic         packet_open;
  logic         packet_consume;
  logic         packet_forward;
  logic         packet_register_write;
  logic         packet_training_write;
  logic [15:0]  address;
  logic         word_forward;
  logic         payload_consume;
  logic         training_payload;
  logic         reply_busy;

  logic [1:0]   gather_index;

  logic         center_valid;
  logic         center_ready;
  logic         center_open;
  logic         center_load;
  logic         center_first;
  logic [31:0]  center_data;
  logic         center_clock;
  logic         out_word_first;           // flag of the word in the out-stage

  // IN-STAGE
  ce_skid #(
    .WIDTH (33)
  ) u_in_stage (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_first, in_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_first, word_data})
  );

  // HEADER DECODE
  assign header_instance = word_data[31:28];
  assign header_opcode   = word_data[27:24];
  assign header_count    = word_data[23:16];
  assign header_address  = word_data[15:0];
  assign header_consume  = (header_instance == strap_id) | (header_instance == BROADCAST);
  assign header_forward  = (header_instance != strap_id) | (header_instance == BROADCAST);

  // WORD ROUTING
  assign packet_open      = (remaining != 8'd0);
  assign word_forward     = word_first ? header_forward : (packet_open & packet_forward);
  assign payload_consume  = ~word_first & packet_open & packet_consume;
  assign training_payload = payload_consume & packet_training_write;
  assign center_open      = ~center_valid | center_ready;

  // A pending read reply holds every word, so the chain backs up behind a
  // reply that waits for the result chain and reads stay in order.
  assign word_ready = ~reply_busy & (~word_forward | center_open);
  assign take       = word_valid & word_ready;

  // PACKET STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      remaining             <= 8'd0;
      packet_consume        <= 1'b0;
      packet_forward        <= 1'b0;
      packet_register_write <= 1'b0;
      packet_training_write <= 1'b0;
      gather_index          <= 2'd0;
      train_wr_valid        <= 1'b0;
    end else begin
      train_wr_valid <= take & training_payload & (gather_index == 2'd3);
      if (take & word_first) begin
        remaining             <= header_count;
        packet_consume        <= header_consume;
        packet_forward        <= header_forward;
        packet_register_write <= (header_opcode == OPCODE_REGISTER_WRITE);
        packet_training_write <= (header_opcode == OPCODE_TRAINING_WRITE);
        gather_index          <= 2'd0;
      end else if (take & packet_open) begin
        remaining <= remaining - 8'd1;
        if (training_payload) begin
          gather_index <= gather_index + 2'd1;
        end
      end
    end
  end

  // Loaded by every header before use, so it needs no reset.
  always_ff @(posedge clk) begin
    if (take & word_first) begin
      address <= header_address;
    end else if (write_valid | train_wr_valid) begin
      address <= address + 16'd1;
    end
  end

  // DROPS
  // A header cutting a consumed packet, or a payload word with no packet open.
  assign drop = take & (word_first ? (packet_open & packet_consume) : ~packet_open);

  // REGISTER WRITES
  assign write_valid   = take & payload_consume & packet_register_write;
  assign write_address = address;
  assign write_data    = word_data;

  // TRAINING WRITES
  for (genvar index = 0; index < 4; index++) begin : g_gather
    logic        gather_clock;
    logic [31:0] gather_word;

    ce_clock_gate u_gather_gate (
      .clk     (clk),
      .enable  (take & training_payload & (gather_index == 2'(index))),
      .scan_en (scan_en),
      .gclk    (gather_clock)
    );

    always_ff @(posedge gather_clock) begin
      gather_word <= word_data;
    end
  end

  // The group is written from registers in the cycle after its fourth word.
  // The next group's first word can load in that same cycle, because the
  // write samples the data at the same edge.
  assign train_wr_addr = address[7:0];
  assign train_wr_data = {g_gather[3].gather_word, g_gather[2].gather_word,
                          g_gather[1].gather_word, g_gather[0].gather_word};

  // READS
  ce_reply u_reply (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .strap_id            (strap_id),
    .start_register      (take & word_first & header_consume & (header_opcode == OPCODE_REGISTER_READ)),
    .start_train         (take & word_first & header_consume & (header_opcode == OPCODE_TRAINING_READ)),
    .start_address       (header_address),
    .busy                (reply_busy),
    .register_address    (read_address),
    .register_data       (read_data),
    .train_rd_valid      (train_rd_valid),
    .train_rd_addr       (train_rd_addr),
    .train_rd_ready      (train_rd_ready),
    .train_rd_resp_valid (train_rd_resp_valid),
    .train_rd_resp_data  (train_rd_resp_data),
    .reply_valid         (reply_valid),
    .reply_data          (reply_data),
    .reply_ready         (reply_ready)
  );

  // CENTER REGISTER
  assign center_load = take & word_forward;

  always_ff @(posedge clk) begin
    if (rst) begin
      center_valid <= 1'b0;
    end else if (center_open) begin
      center_valid <= center_load;
    end
  end

  ce_clock_gate u_center_gate (
    .clk     (clk),
    .enable  (center_load),
    .scan_en (scan_en),
    .gclk    (center_clock)
  );

  always_ff @(posedge center_clock) begin
    center_first <= word_first;
    center_data  <= word_data;
  end

  // OUT-STAGE
  ce_skid #(
    .WIDTH (33)
  ) u_out_stage (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (center_valid),
    .in_ready  (center_ready),
    .in_data   ({center_first, center_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  ({out_word_first, out_data})
  );

  // The out-stage's data register has no reset, so the flag is shown only with valid.
  // Without a word it reads 0, known from the first cycle of internal reset on.
  assign out_first = out_word_first & out_valid;

endmodule
