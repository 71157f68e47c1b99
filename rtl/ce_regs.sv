// Configuration and status registers.
module ce_regs
  import guahayona_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  strap_id,

  // Register access
  input  logic        write_valid,
  input  logic [15:0] write_address,
  input  logic [31:0] write_data,
  input  logic [15:0] read_address,
  output logic [31:0] read_data,

  // Events and status
  input  logic        drop,
  input  logic        train_error,
  input  logic        overrun,
  input  logic        capture_busy,
  input  logic        computing,
  input  logic        taps_pending,
  input  logic [3:0]  burst_next,

  // Operating registers
  output logic        ctl_enable,
  output logic [3:0]  ctl_shift,
  output logic [3:0]  ctl_rx_last,
  output logic [3:0]  ctl_tx_last
);

  // ADDRESSES
  localparam logic [15:0] ADDRESS_ID            = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL       = 16'h0001;
  localparam logic [15:0] ADDRESS_SHIFT         = 16'h0002;
  localparam logic [15:0] ADDRESS_MODE          = 16'h0003;
  localparam logic [15:0] ADDRESS_STATUS        = 16'h0004;
  localparam logic [15:0] ADDRESS_DROP_COUNT    = 16'h0005;
  localparam logic [15:0] ADDRESS_OVERRUN_COUNT = 16'h0006;
  localparam logic [15:0] ADDRESS_BURST         = 16'h0007;

  localparam logic [3:0]  CHANNEL_LAST = 4'd11;
  localparam logic [7:0]  LANE_COUNT   = 8'(LANES);

  function automatic logic [3:0] clamp_channel(input logic [3:0] value);
    return (value > CHANNEL_LAST) ? CHANNEL_LAST : value;
  endfunction

  logic        write_control;
  logic        write_shift;
  logic        write_mode;
  logic        write_status;
  logic        write_drop_count;
  logic        write_overrun_count;
  logic        drop_seen;
  logic        train_error_seen;
  logic        overrun_seen;
  logic [15:0] drop_count;
  logic [15:0] overrun_count;

  // WRITE DECODE
  assign write_control       = write_valid & (write_address == ADDRESS_CONTROL);
  assign write_shift         = write_valid & (write_address == ADDRESS_SHIFT);
  assign write_mode          = write_valid & (write_address == ADDRESS_MODE);
  assign write_status        = write_valid & (write_address == ADDRESS_STATUS);
  assign write_drop_count    = write_valid & (write_address == ADDRESS_DROP_COUNT);
  assign write_overrun_count = write_valid & (write_address == ADDRESS_OVERRUN_COUNT);

  // OPERATING REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ctl_enable  <= 1'b0;
      ctl_shift   <= 4'd0;
      ctl_rx_last <= CHANNEL_LAST;
      ctl_tx_last <= CHANNEL_LAST;
    end else begin
      if (write_control) begin
        ctl_enable <= write_data[0];
      end
      if (write_shift) begin
        ctl_shift <= write_data[3:0];
      end
      if (write_mode) begin
        ctl_rx_last <= clamp_channel(write_data[3:0]);
        ctl_tx_last <= clamp_channel(write_data[7:4]);
      end
    end
  end

  // STICKY BITS
  // A set wins over a clearing write in the same cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_seen        <= 1'b0;
      train_error_seen <= 1'b0;
      overrun_seen     <= 1'b0;
    end else begin
      drop_seen        <= drop | (drop_seen & ~(write_status & write_data[8]));
      train_error_seen <= train_error | (train_error_seen & ~(write_status & write_data[9]));
      overrun_seen     <= overrun | (overrun_seen & ~(write_status & write_data[10]));
    end
  end

  // COUNTERS
  // A clearing write wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (rst | write_drop_count) begin
      drop_count <= 16'd0;
    end else if (drop & ~&drop_count) begin
      drop_count <= drop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | write_overrun_count) begin
      overrun_count <= 16'd0;
    end else if (overrun & ~&overrun_count) begin
      overrun_count <= overrun_count + 16'd1;
    end
  end

  // READ
  always_comb begin
    case (read_address)
      ADDRESS_ID:            read_data = {16'd0, LANE_COUNT, 4'd0, strap_id};
      ADDRESS_CONTROL:       read_data = {31'd0, ctl_enable};
      ADDRESS_SHIFT:         read_data = {28'd0, ctl_shift};
      ADDRESS_MODE:          read_data = {24'd0, ctl_tx_last, ctl_rx_last};
      ADDRESS_STATUS:        read_data = {21'd0, overrun_seen, train_error_seen, drop_seen,
                                          5'd0, taps_pending, computing, capture_busy};
      ADDRESS_DROP_COUNT:    read_data = {16'd0, drop_count};
      ADDRESS_OVERRUN_COUNT: read_data = {16'd0, overrun_count};
      ADDRESS_BURST:         read_data = {28'd0, burst_next};
      default:               read_data = 32'd0;
    endcase
  end

endmodule
