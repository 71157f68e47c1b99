// Result chain with weighted round-robin between upstream and local words.
module ce_res_chain (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_early,
  input  logic        scan_en,
  input  logic [3:0]  strap_id,

  // West port
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        in_ready,

  // East port
  output logic        out_valid,
  output logic [63:0] out_data,
  input  logic        out_ready,

  // Local words
  input  logic        reply_valid,
  input  logic [63:0] reply_data,
  output logic        reply_ready,
  input  logic        tap_valid,
  input  logic [63:0] tap_data,
  output logic        tap_ready
);

  logic        upstream_valid;
  logic        upstream_ready;
  logic [63:0] upstream_data;
  logic        local_valid;
  logic [63:0] local_data;
  logic        local_turn;
  logic        local_grant;
  logic [3:0]  upstream_count;   // upstream words since the last local word

  logic        center_valid;
  logic        center_ready;
  logic        center_open;
  logic        center_load;
  logic [63:0] center_data;
  logic        center_clock;

  // IN-STAGE
  ce_skid #(
    .WIDTH (64)
  ) u_in_stage (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (upstream_valid),
    .out_ready (upstream_ready),
    .out_data  (upstream_data)
  );

  // LOCAL WORDS
  assign local_valid = reply_valid | tap_valid;
  assign local_data  = reply_valid ? reply_data : tap_data;

  // ARBITER
  // A local word waits until strap_id upstream words have passed since the
  // last local word. Upstream words count whether or not a local word waited.
  assign center_open    = ~center_valid | center_ready;
  assign local_turn     = (upstream_count >= strap_id) | ~upstream_valid;
  assign local_grant    = local_valid & local_turn;
  assign reply_ready    = center_open & local_turn;
  assign tap_ready      = center_open & local_turn & ~reply_valid;
  assign upstream_ready = center_open & ~local_grant;
  assign center_load    = center_open & (upstream_valid | local_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      upstream_count <= 4'd0;
    end else if (center_open & local_grant) begin
      upstream_count <= 4'd0;
    end else if (center_open & upstream_valid & ~&upstream_count) begin
      upstream_count <= upstream_count + 4'd1;
    end
  end

  // CENTER REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      center_valid <= 1'b0;
    end else if (center_open) begin
      center_valid <= upstream_valid | local_valid;
    end
  end

  ce_clock_gate u_center_gate (
    .clk     (clk),
    .enable  (center_load),
    .scan_en (scan_en),
    .gclk    (center_clock)
  );

  always_ff @(posedge center_clock) begin
    center_data <= local_grant ? local_data : upstream_data;
  end

  // OUT-STAGE
  ce_skid #(
    .WIDTH (64)
  ) u_out_stage (
    .clk       (clk),
    .rst       (rst),
    .rst_early (rst_early),
    .in_valid  (center_valid),
    .in_ready  (center_ready),
    .in_data   (center_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
