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
  // The conjugate product is I += a*rI + b*rQ and Q += a*rQ - b*rI. Each negation is an
  // inversion here and a +1 that enters as a carry below, so no adder sits ahead of the
  // carry-save stage.
  logic                 negate_a;
  logic                 negate_b;
  logic [SUM_WIDTH-1:0] part_i;
  logic [SUM_WIDTH-1:0] part_q;
  logic [SUM_WIDTH-1:0] addend_i_a;
  logic [SUM_WIDTH-1:0] addend_i_b;
  logic [SUM_WIDTH-1:0] addend_q_a;
  logic [SUM_WIDTH-1:0] addend_q_b;

  assign negate_a = lane_command.symbol[0];
  assign negate_b = lane_command.symbol[1];

  assign part_i = {{(SUM_WIDTH - 8){sample[15]}}, sample[15:8]};
  assign part_q = {{(SUM_WIDTH - 8){sample[7]}}, sample[7:0]};

  assign addend_i_a = part_i ^ {SUM_WIDTH{negate_a}};
  assign addend_i_b = part_q ^ {SUM_WIDTH{negate_b}};
  assign addend_q_a = part_q ^ {SUM_WIDTH{negate_a}};
  assign addend_q_b = part_i ^ {SUM_WIDTH{~negate_b}};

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

  // CARRY SAVE
  logic [SUM_WIDTH-1:0] save_i;
  logic [SUM_WIDTH-1:0] save_q;
  logic [SUM_WIDTH-2:0] majority_i;
  logic [SUM_WIDTH-2:0] majority_q;
  logic [SUM_WIDTH-1:0] saved_carry_i;
  logic [SUM_WIDTH-1:0] saved_carry_q;

  assign save_i = base_i ^ addend_i_a ^ addend_i_b;
  assign save_q = base_q ^ addend_q_a ^ addend_q_b;
  assign majority_i = (base_i[SUM_WIDTH-2:0] & addend_i_a[SUM_WIDTH-2:0])
                    | (base_i[SUM_WIDTH-2:0] & addend_i_b[SUM_WIDTH-2:0])
                    | (addend_i_a[SUM_WIDTH-2:0] & addend_i_b[SUM_WIDTH-2:0]);
  assign majority_q = (base_q[SUM_WIDTH-2:0] & addend_q_a[SUM_WIDTH-2:0])
                    | (base_q[SUM_WIDTH-2:0] & addend_q_b[SUM_WIDTH-2:0])
                    | (addend_q_a[SUM_WIDTH-2:0] & addend_q_b[SUM_WIDTH-2:0]);
  assign saved_carry_i = {majority_i, negate_a};
  assign saved_carry_q = {majority_q, negate_a};

  // CARRY PROPAGATE, SPLIT
  // The add is split at bit SPLIT. The lower part's carry out is held in the pending carry
  // register and enters the upper part one cycle later, so the sum that a lane holds is
  // sum + (carry << SPLIT), modulo 2^SUM_WIDTH. The scaler resolves it as the sum leaves
  // lane 0, in its capture stage.
  logic [SPLIT:0]             lower_i;
  logic [SPLIT:0]             lower_q;
  logic [SUM_WIDTH-SPLIT-1:0] upper_i;
  logic [SUM_WIDTH-SPLIT-1:0] upper_q;

  assign lower_i = {1'b0, save_i[SPLIT-1:0]} + {1'b0, saved_carry_i[SPLIT-1:0]} + {{SPLIT{1'b0}}, negate_b};
  assign lower_q = {1'b0, save_q[SPLIT-1:0]} + {1'b0, saved_carry_q[SPLIT-1:0]} + {{SPLIT{1'b0}}, ~negate_b};
  assign upper_i = save_i[SUM_WIDTH-1:SPLIT] + saved_carry_i[SUM_WIDTH-1:SPLIT] + {{(SUM_WIDTH-SPLIT-1){1'b0}}, base_carry_i};
  assign upper_q = save_q[SUM_WIDTH-1:SPLIT] + saved_carry_q[SUM_WIDTH-1:SPLIT] + {{(SUM_WIDTH-SPLIT-1){1'b0}}, base_carry_q};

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
