// Datapath of the channel estimator from the sample bus to the tap result words.
module ce_core
  import guahayona_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   strap_id,

  // Sample bus
  input  logic         smp_valid,
  input  logic         smp_frame,
  input  logic [191:0] smp_data,

  // Operating registers
  input  logic         ctl_enable,
  input  logic [3:0]   ctl_shift,
  input  logic [3:0]   ctl_rx_last,
  input  logic [3:0]   ctl_tx_last,

  // Training memory access
  input  logic         train_wr_valid,
  input  logic [7:0]   train_wr_addr,
  input  logic [127:0] train_wr_data,
  output logic         train_error,
  input  logic         train_rd_valid,
  input  logic [7:0]   train_rd_addr,
  output logic         train_rd_ready,
  output logic         train_rd_resp_valid,
  output logic [127:0] train_rd_resp_data,

  // Tap result words
  output logic         tap_valid,
  output logic [63:0]  tap_data,
  input  logic         tap_ready,

  // Status
  output logic         capture_busy,
  output logic         computing,
  output logic         taps_pending,
  output logic         overrun,
  output logic [3:0]   burst_next
);

  logic                                estimate_start;
  logic                                last_accumulate;
  logic [NEGATION_WIDTH-1:0]           negations_i;
  logic [NEGATION_WIDTH-1:0]           negations_q;
  logic                                capture_ready;
  logic [3:0]                          capture_burst;
  logic                                queue_full;
  logic [3:0]                          shift;
  logic [3:0]                          rx_last;
  logic [3:0]                          tx_last;

  // CAPTURE
  logic                                capture_write;
  logic [7:0]                          capture_write_address;
  logic [CAPTURE_MEMORIES-1:0][127:0]  capture_write_data;
  logic                                capture_read;
  logic [2:0]                          capture_read_memory;
  logic [7:0]                          capture_read_address;
  logic [CAPTURE_MEMORIES-1:0][127:0]  capture_read_data;

  ce_sample_in u_sample_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .smp_valid       (smp_valid),
    .smp_frame       (smp_frame),
    .smp_data        (smp_data),
    .ctl_enable      (ctl_enable),
    .estimate_start  (estimate_start),
    .last_accumulate (last_accumulate),
    .capture_busy    (capture_busy),
    .capture_ready   (capture_ready),
    .capture_burst   (capture_burst),
    .burst_next      (burst_next),
    .overrun         (overrun),
    .write_valid     (capture_write),
    .write_address   (capture_write_address),
    .write_data      (capture_write_data)
  );

  // A burst is written only after the previous estimate has read its last word, so the
  // write and read sides never meet on a capture memory.
  for (genvar memory = 0; memory < CAPTURE_MEMORIES; memory++) begin : g_capture
    logic       read_here;
    logic [7:0] address;

    assign read_here = capture_read & (capture_read_memory == 3'(memory));
    assign address = capture_write ? capture_write_address : capture_read_address;

    ce_sram u_memory (
      .clk   (clk),
      .ce    (capture_write | read_here),
      .we    (capture_write),
      .addr  (address),
      .wdata (capture_write_data[memory]),
      .rdata (capture_read_data[memory])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(capture_write & capture_read));
    end
  end

  // SAMPLES AND SYMBOLS
  logic        sample_valid;
  logic [15:0] sample;
  logic        sample_take;
  logic        symbol_valid;
  logic [1:0]  symbol;
  logic        symbol_take;

  ce_feed u_feed (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .estimate_start (estimate_start),
    .rx_last        (rx_last),
    .tx_last        (tx_last),
    .read_valid     (capture_read),
    .read_memory    (capture_read_memory),
    .read_address   (capture_read_address),
    .read_data      (capture_read_data),
    .sample_valid   (sample_valid),
    .sample         (sample),
    .sample_take    (sample_take)
  );

  ce_training u_training (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .capture_busy        (capture_busy),
    .computing           (computing),
    .estimate_start      (estimate_start),
    .rx_last             (rx_last),
    .tx_last             (tx_last),
    .train_wr_valid      (train_wr_valid),
    .train_wr_addr       (train_wr_addr),
    .train_wr_data       (train_wr_data),
    .train_error         (train_error),
    .train_rd_valid      (train_rd_valid),
    .train_rd_addr       (train_rd_addr),
    .train_rd_ready      (train_rd_ready),
    .train_rd_resp_valid (train_rd_resp_valid),
    .train_rd_resp_data  (train_rd_resp_data),
    .symbol_valid        (symbol_valid),
    .symbol              (symbol),
    .symbol_take         (symbol_take)
  );

  // SEQUENCER
  lane_command_t command;
  logic          word_written;
  logic          word_read;

  ce_sequencer u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .ctl_shift       (ctl_shift),
    .ctl_rx_last     (ctl_rx_last),
    .ctl_tx_last     (ctl_tx_last),
    .capture_ready   (capture_ready),
    .queue_full      (queue_full),
    .sample_valid    (sample_valid),
    .symbol_valid    (symbol_valid),
    .symbol          (symbol),
    .sample_take     (sample_take),
    .symbol_take     (symbol_take),
    .word_written    (word_written),
    .word_read       (word_read),
    .command         (command),
    .estimate_start  (estimate_start),
    .last_accumulate (last_accumulate),
    .negations_i     (negations_i),
    .negations_q     (negations_q),
    .computing       (computing),
    .shift           (shift),
    .rx_last         (rx_last),
    .tx_last         (tx_last)
  );

  // LANES
  lane_command_t [GROUPS-1:0] group_command;
  logic [15:0]                head_sample;
  logic [SUM_WIDTH-1:0]       drain_i;
  logic [SUM_WIDTH-1:0]       drain_q;
  logic                       drain_carry_i;
  logic                       drain_carry_q;

  ce_cmd_dist u_cmd_dist (
    .clk           (clk),
    .rst           (rst),
    .command       (command),
    .sample        (sample),
    .group_command (group_command),
    .head_sample   (head_sample)
  );

  ce_lane_array u_lane_array (
    .clk           (clk),
    .scan_en       (scan_en),
    .group_command (group_command),
    .head_sample   (head_sample),
    .drain_i       (drain_i),
    .drain_q       (drain_q),
    .drain_carry_i (drain_carry_i),
    .drain_carry_q (drain_carry_q)
  );

  // SCALING AND TAP MEMORY
  logic                 scaled_valid;
  logic [TAP_WIDTH-1:0] scaled_i;
  logic [TAP_WIDTH-1:0] scaled_q;
  logic                 read_request;
  logic [1:0]           read_memory;
  logic [7:0]           read_address;
  logic [127:0]         read_data;

  // Lane 0 registers the group 0 command once more, and its sums reach the scaler in the cycle
  // of that lane register's drain command.
  logic lane_drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_drain <= 1'b0;
    end else begin
      lane_drain <= group_command[0].drain;
    end
  end

  ce_scaler u_scaler (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .shift       (shift),
    .drain_valid (lane_drain),
    .drain_i     (drain_i),
    .drain_q     (drain_q),
    .drain_carry_i (drain_carry_i),
    .drain_carry_q (drain_carry_q),
    .negations_i (negations_i),
    .negations_q (negations_q),
    .tap_valid   (scaled_valid),
    .tap_i       (scaled_i),
    .tap_q       (scaled_q)
  );

  ce_tap_store u_tap_store (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .tap_valid     (scaled_valid),
    .tap_i         (scaled_i),
    .tap_q         (scaled_q),
    .word_written  (word_written),
    .read_request  (read_request),
    .read_memory   (read_memory),
    .read_address  (read_address),
    .read_grant    (word_read),
    .read_data     (read_data)
  );

  ce_drain u_drain (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .strap_id       (strap_id),
    .estimate_start (estimate_start),
    .start_burst    (capture_burst),
    .start_rx_last  (ctl_rx_last),
    .start_tx_last  (ctl_tx_last),
    .queue_full     (queue_full),
    .word_written   (word_written),
    .read_request   (read_request),
    .read_memory    (read_memory),
    .read_address   (read_address),
    .read_grant     (word_read),
    .read_data      (read_data),
    .tap_valid      (tap_valid),
    .tap_data       (tap_data),
    .tap_ready      (tap_ready),
    .taps_pending   (taps_pending)
  );

endmodule
