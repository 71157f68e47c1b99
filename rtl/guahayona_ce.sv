// Top level of the Guahayona-CE channel estimator.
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

  logic         rst_early;
  logic         rst;

  logic         write_valid;
  logic [15:0]  write_address;
  logic [31:0]  write_data;
  logic [15:0]  read_address;
  logic [31:0]  read_data;
  logic         drop;

  logic         ctl_enable;
  logic [3:0]   ctl_shift;
  logic [3:0]   ctl_rx_last;
  logic [3:0]   ctl_tx_last;

  logic         train_wr_valid;
  logic [7:0]   train_wr_addr;
  logic [127:0] train_wr_data;
  logic         train_error;
  logic         train_rd_valid;
  logic [7:0]   train_rd_addr;
  logic         train_rd_ready;
  logic         train_rd_resp_valid;
  logic [127:0] train_rd_resp_data;

  logic         reply_valid;
  logic [63:0]  reply_data;
  logic         reply_ready;
  logic         tap_valid;
  logic [63:0]  tap_data;
  logic         tap_ready;

  logic         capture_busy;
  logic         computing;
  logic         taps_pending;
  logic         overrun;
  logic [3:0]   burst_next;

  // RESET
  ce_reset_pipe u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_early (rst_early),
    .rst       (rst)
  );

  // CONFIGURATION CHAIN
  ce_cfg_chain u_cfg (
    .clk                 (clk),
    .rst                 (rst),
    .rst_early           (rst_early),
    .scan_en             (scan_en),
    .strap_id            (strap_id),
    .in_valid            (cfg_in_valid),
    .in_first            (cfg_in_first),
    .in_data             (cfg_in_data),
    .in_ready            (cfg_in_ready),
    .out_valid           (cfg_out_valid),
    .out_first           (cfg_out_first),
    .out_data            (cfg_out_data),
    .out_ready           (cfg_out_ready),
    .write_valid         (write_valid),
    .write_address       (write_address),
    .write_data          (write_data),
    .read_address        (read_address),
    .read_data           (read_data),
    .drop                (drop),
    .train_wr_valid      (train_wr_valid),
    .train_wr_addr       (train_wr_addr),
    .train_wr_data       (train_wr_data),
    .train_rd_valid      (train_rd_valid),
    .train_rd_addr       (train_rd_addr),
    .train_rd_ready      (train_rd_ready),
    .train_rd_resp_valid (train_rd_resp_valid),
    .train_rd_resp_data  (train_rd_resp_data),
    .reply_valid         (reply_valid),
    .reply_data          (reply_data),
    .reply_ready         (reply_ready)
  );

  // REGISTERS
  ce_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .strap_id      (strap_id),
    .write_valid   (write_valid),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data),
    .drop          (drop),
    .train_error   (train_error),
    .overrun       (overrun),
    .capture_busy  (capture_busy),
    .computing     (computing),
    .taps_pending  (taps_pending),
    .burst_next    (burst_next),
    .ctl_enable    (ctl_enable),
    .ctl_shift     (ctl_shift),
    .ctl_rx_last   (ctl_rx_last),
    .ctl_tx_last   (ctl_tx_last)
  );

  // RESULT CHAIN
  ce_res_chain u_res (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .strap_id    (strap_id),
    .in_valid    (res_in_valid),
    .in_data     (res_in_data),
    .in_ready    (res_in_ready),
    .out_valid   (res_out_valid),
    .out_data    (res_out_data),
    .out_ready   (res_out_ready),
    .reply_valid (reply_valid),
    .reply_data  (reply_data),
    .reply_ready (reply_ready),
    .tap_valid   (tap_valid),
    .tap_data    (tap_data),
    .tap_ready   (tap_ready)
  );

  // CORE
  ce_core u_core (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .strap_id            (strap_id),
    .smp_valid           (smp_valid),
    .smp_frame           (smp_frame),
    .smp_data            (smp_data),
    .ctl_enable          (ctl_enable),
    .ctl_shift           (ctl_shift),
    .ctl_rx_last         (ctl_rx_last),
    .ctl_tx_last         (ctl_tx_last),
    .train_wr_valid      (train_wr_valid),
    .train_wr_addr       (train_wr_addr),
    .train_wr_data       (train_wr_data),
    .train_error         (train_error),
    .train_rd_valid      (train_rd_valid),
    .train_rd_addr       (train_rd_addr),
    .train_rd_ready      (train_rd_ready),
    .train_rd_resp_valid (train_rd_resp_valid),
    .train_rd_resp_data  (train_rd_resp_data),
    .tap_valid           (tap_valid),
    .tap_data            (tap_data),
    .tap_ready           (tap_ready),
    .capture_busy        (capture_busy),
    .computing           (computing),
    .taps_pending        (taps_pending),
    .overrun             (overrun),
    .burst_next          (burst_next)
  );

  // SCAN
  // The chains are stitched after placement, which drives scan_out and
  // reads scan_in.
  assign scan_out = 16'd0;

endmodule
