// One correlation lane holding a sample of the shift line and its I and Q sums.
module ce_lane
  import guahayona_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  lane_command_t        command,
  input  logic [15:0]          sample_in,     // from the lane before, or the head
  output logic [15:0]          sample,
  input  logic [SUM_WIDTH-1:0] drain_i_in,    // from the lane after
  input  logic [SUM_WIDTH-1:0] drain_q_in,
  input  logic                 drain_carry_i_in,
  input  logic                 drain_carry_q_in,
  output logic [SUM_WIDTH-1:0] sum_i,
  output logic [SUM_WIDTH-1:0] sum_q,
  output logic                 carry_i,       // pending carry into bit SPLIT of the sum
  output logic                 carry_q
);

  // LANE COMMAND
  // Each lane registers its own copy of the group command, so the wire from the group register
  // and the lane adder fall in separate cycles. The depth counts in the head-sample pipeline.
  lane_command_t lane_command;

  always_ff @(posedge clk) begin
    lane_command <= command;
  end

  // CLOCK GATES
  logic sample_clk;
  logic sum_clk;

  ce_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (lane_command.shift),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  ce_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (lane_command.accumulate | lane_command.drain),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  // SHIFT LINE
  always_ff @(posedge sample_clk) begin
    sample <= sample_in;
  end

  // SIGN SELECT
  // The conjugate product is I += a*rI + b*rQ and Q += a*rQ - b*rI. Each term is taken in
  // offset binary, x + 128, and a negated one as its inverse, 255 - (x + 128) = 127 - x, so
  // both addends are 8 bits and never negative. A sign-extended term would toggle the upper
  // half of the adder with every sample. Each term adds 128, less 1 if negated, to the sum;
  // every lane sees the same symbols, so the sequencer counts the negations once and the
  // scaler takes the whole bias out.
  logic       negate_a;
  logic       negate_b;
  logic [7:0] offset_i;     // rI + 128
  logic [7:0] offset_q;     // rQ + 128
  logic [7:0] addend_i_a;
  logic [7:0] addend_i_b;
  logic [7:0] addend_q_a;
  logic [7:0] addend_q_b;

  assign negate_a = lane_command.symbol[0];
  assign negate_b = lane_command.symbol[1];

  assign offset_i = {~sample[15], sample[14:8]};
  assign offset_q = {~sample[7], sample[6:0]};

  assign addend_i_a = offset_i ^ {8{negate_a}};
  assign addend_i_b = offset_q ^ {8{negate_b}};
  assign addend_q_a = offset_q ^ {8{negate_a}};
  assign addend_q_b = offset_i ^ {8{~negate_b}};

  // FIRST CYCLE LOAD
  // The pending carry belongs to the sum, so the first cycle drops both.
  logic [SUM_WIDTH-1:0] base_i;
  logic [SUM_WIDTH-1:0] base_q;
  logic                 base_carry_i;
  logic                 base_carry_q;

  assign base_i = sum_i & {SUM_WIDTH{~lane_command.first}};
  assign base_q = sum_q & {SUM_WIDTH{~lane_command.first}};
  assign base_carry_i = carry_i & ~lane_command.first;
  assign base_carry_q = carry_q & ~lane_command.first;

  // ADD, SPLIT
  // The add is split at bit SPLIT. Both addends fall in the lower part, whose carry out is
  // held in the pending carry register and enters the upper part one cycle later, so the
  // sum that a lane holds is sum + (carry << SPLIT), modulo 2^SUM_WIDTH. The upper part only
  // counts these carries. The scaler resolves the carry as the sum leaves lane 0, in its
  // capture stage.
  logic [SPLIT:0]             lower_i;
  logic [SPLIT:0]             lower_q;
  logic [SUM_WIDTH-SPLIT-1:0] upper_i;
  logic [SUM_WIDTH-SPLIT-1:0] upper_q;

  assign lower_i = {1'b0, base_i[SPLIT-1:0]} + (SPLIT+1)'(addend_i_a) + (SPLIT+1)'(addend_i_b);
  assign lower_q = {1'b0, base_q[SPLIT-1:0]} + (SPLIT+1)'(addend_q_a) + (SPLIT+1)'(addend_q_b);
  assign upper_i = base_i[SUM_WIDTH-1:SPLIT] + (SUM_WIDTH-SPLIT)'(base_carry_i);
  assign upper_q = base_q[SUM_WIDTH-1:SPLIT] + (SUM_WIDTH-SPLIT)'(base_carry_q);

  // SUMS
  always_ff @(posedge sum_clk) begin
    if (lane_command.drain) begin
      sum_i <= drain_i_in;
      sum_q <= drain_q_in;
      carry_i <= drain_carry_i_in;
      carry_q <= drain_carry_q_in;
    end else begin
      sum_i <= {upper_i, lower_i[SPLIT-1:0]};
      sum_q <= {upper_q, lower_q[SPLIT-1:0]};
      carry_i <= lower_i[SPLIT];
      carry_q <= lower_q[SPLIT];
    end
  end

endmodule
