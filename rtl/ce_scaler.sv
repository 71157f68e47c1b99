// Resolves the pending carries of the sums that leave lane 0, then rounds, shifts and
// saturates them.
module ce_scaler
  import guahayona_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [3:0]            shift,          // steady while taps are in flight
  input  logic                  drain_valid,
  input  logic [SUM_WIDTH-1:0]  drain_i,
  input  logic [SUM_WIDTH-1:0]  drain_q,
  input  logic                  drain_carry_i,  // pending carries into bit SPLIT
  input  logic                  drain_carry_q,
  input  logic [NEGATION_WIDTH-1:0] negations_i,  // of the pass whose sums drain
  input  logic [NEGATION_WIDTH-1:0] negations_q,
  output logic                  tap_valid,
  output logic [TAP_WIDTH-1:0]  tap_i,
  output logic [TAP_WIDTH-1:0]  tap_q
);

  function automatic logic [TAP_WIDTH-1:0] saturate(input logic [SUM_WIDTH-1:0] value);
    logic fits;
    fits = (value[SUM_WIDTH-1:TAP_WIDTH-1] == '0) | (value[SUM_WIDTH-1:TAP_WIDTH-1] == '1);
    if (fits) begin
      return value[TAP_WIDTH-1:0];
    end else if (value[SUM_WIDTH-1]) begin
      return {1'b1, {(TAP_WIDTH - 1){1'b0}}};
    end else begin
      return {1'b0, {(TAP_WIDTH - 1){1'b1}}};
    end
  endfunction

  // VALID PIPELINE
  logic capture_valid;
  logic rounded_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      rounded_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      capture_valid <= drain_valid;
      rounded_valid <= capture_valid;
      tap_valid <= rounded_valid;
    end
  end

  // CAPTURE AND CARRY RESOLUTION
  // A lane holds its sum as sum + (carry << SPLIT) + LANE_BIAS - negations. The capture stage
  // adds the pending carry into the upper part and takes LANE_BIAS (2^18) out of the top
  // bits, so the rounding stage sees the whole sum less the negations, and the stage count is
  // that of a plain sum.
  logic                 capture_clk;
  logic [SUM_WIDTH-1:0] capture_i;
  logic [SUM_WIDTH-1:0] capture_q;

  ce_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (drain_valid),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_i <= drain_i + SUM_WIDTH'({drain_carry_i, {SPLIT{1'b0}}}) - SUM_WIDTH'(LANE_BIAS);
    capture_q <= drain_q + SUM_WIDTH'({drain_carry_q, {SPLIT{1'b0}}}) - SUM_WIDTH'(LANE_BIAS);
  end

  // ROUNDING
  // The largest sum is 2^18 in magnitude, so adding half of 2^15 cannot overflow. The
  // negations of the pass join the rounding constant, which keeps it under 2^15.
  logic [15:0]          unit;
  logic [14:0]          rounding_i;     // 2^(s-1) + negations, at most 2^14 + 2^11
  logic [14:0]          rounding_q;
  logic                 rounded_clk;
  logic [SUM_WIDTH-1:0] rounded_i;
  logic [SUM_WIDTH-1:0] rounded_q;

  // The shift setting is static for a whole estimate and changes only while no tap is in the
  // scaler, and the negations hold while a pass drains, so the constants are decoded into
  // registers that follow them one cycle late.
  assign unit = 16'd1 << shift;

  always_ff @(posedge clk) begin
    rounding_i <= unit[15:1] + 15'(negations_i);
    rounding_q <= unit[15:1] + 15'(negations_q);
  end

  ce_clock_gate u_rounded_gate (
    .clk     (clk),
    .enable  (capture_valid),
    .scan_en (scan_en),
    .gclk    (rounded_clk)
  );

  always_ff @(posedge rounded_clk) begin
    rounded_i <= capture_i + SUM_WIDTH'(rounding_i);
    rounded_q <= capture_q + SUM_WIDTH'(rounding_q);
  end

  // SHIFT AND SATURATE
  logic [SUM_WIDTH-1:0]   shifted_i;
  logic [SUM_WIDTH-1:0]   shifted_q;
  logic [TAP_WIDTH-1:0]   limited_i;
  logic [TAP_WIDTH-1:0]   limited_q;
  logic                   output_clk;

  assign shifted_i = SUM_WIDTH'({{15{rounded_i[SUM_WIDTH-1]}}, rounded_i} >> shift);
  assign shifted_q = SUM_WIDTH'({{15{rounded_q[SUM_WIDTH-1]}}, rounded_q} >> shift);

  assign limited_i = saturate(shifted_i);
  assign limited_q = saturate(shifted_q);

  ce_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (rounded_valid),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    tap_i <= limited_i;
    tap_q <= limited_q;
  end

endmodule
