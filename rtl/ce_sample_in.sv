// Registers the sample bus and writes each burst into the capture memories.
module ce_sample_in
  import guahayona_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                smp_valid,
  input  logic                                smp_frame,
  input  logic [16*CHANNELS-1:0]              smp_data,
  input  logic                                ctl_enable,
  input  logic                                estimate_start,
  input  logic                                last_accumulate,

  // Status
  output logic                                capture_busy,
  output logic                                capture_ready,   // complete, estimate not started
  output logic [3:0]                          capture_burst,
  output logic [3:0]                          burst_next,
  output logic                                overrun,

  // Capture memory writes
  output logic                                write_valid,
  output logic [7:0]                          write_address,
  output logic [CAPTURE_MEMORIES-1:0][127:0]  write_data
);

  // INPUT REGISTER
  logic                      in_valid;
  logic                      in_frame;
  logic [16*CHANNELS-1:0]    in_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
    end else begin
      in_valid <= smp_valid;
      in_frame <= smp_frame;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= smp_data;
  end

  // CAPTURE CONTROL
  logic       capturing;
  logic [9:0] count;                  // samples taken of this burst
  logic       frame_start;
  logic       frame_accept;
  logic       take;

  assign frame_start = in_valid & in_frame & ctl_enable;
  assign frame_accept = frame_start & ~capture_busy;
  assign take = in_valid & (capturing | frame_accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      capturing <= 1'b0;
      capture_busy <= 1'b0;
      capture_ready <= 1'b0;
      count <= '0;
      capture_burst <= '0;
      burst_next <= '0;
      overrun <= 1'b0;
    end else begin
      overrun <= frame_start & capture_busy;
      if (take) begin
        count <= count + 1'b1;
      end
      if (frame_accept) begin
        capturing <= 1'b1;
        capture_busy <= 1'b1;
        capture_burst <= burst_next;
        burst_next <= burst_next + 1'b1;
      end else if (last_accumulate) begin
        capture_busy <= 1'b0;
      end
      if (take & (count == 10'(SAMPLES - 1))) begin
        capturing <= 1'b0;
        capture_ready <= 1'b1;
      end else if (estimate_start) begin
        capture_ready <= 1'b0;
      end
    end
  end

  // GATHER AND WRITE
  // Three samples of a word wait in the gather registers, and the fourth goes to the memory
  // straight from the input register.
  logic [1:0] position;

  assign position = count[1:0];
  assign write_valid = take & (position == 2'd3);
  assign write_address = count[9:2];

  for (genvar memory = 0; memory < CAPTURE_MEMORIES; memory++) begin : g_memory
    logic [2:0][15:0] even_samples;   // channel 2k
    logic [2:0][15:0] odd_samples;    // channel 2k+1

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      logic        slot_clk;
      logic [15:0] even_sample;
      logic [15:0] odd_sample;

      ce_clock_gate u_slot_gate (
        .clk     (clk),
        .enable  (take & (position == 2'(slot))),
        .scan_en (scan_en),
        .gclk    (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        even_sample <= in_data[32*memory +: 16];
        odd_sample <= in_data[32*memory + 16 +: 16];
      end

      assign even_samples[slot] = even_sample;
      assign odd_samples[slot] = odd_sample;
    end

    assign write_data[memory] = {in_data[32*memory + 16 +: 16], odd_samples,
                                 in_data[32*memory +: 16], even_samples};
  end

endmodule
