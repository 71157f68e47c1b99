// A group of lanes that shares one command register.
module ce_lane_group
  import guahayona_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  lane_command_t        command,
  input  logic [15:0]          sample_in,     // into the first lane
  output logic [15:0]          sample_out,    // out of the last lane
  input  logic [SUM_WIDTH-1:0] drain_i_in,    // into the last lane
  input  logic [SUM_WIDTH-1:0] drain_q_in,
  input  logic                 drain_carry_i_in,
  input  logic                 drain_carry_q_in,
  output logic [SUM_WIDTH-1:0] sum_i_out,     // out of the first lane
  output logic [SUM_WIDTH-1:0] sum_q_out,
  output logic                 carry_i_out,
  output logic                 carry_q_out
);

  logic [LANES_PER_GROUP:0][15:0]          sample_chain;
  logic [LANES_PER_GROUP:0][SUM_WIDTH-1:0] sum_i_chain;
  logic [LANES_PER_GROUP:0][SUM_WIDTH-1:0] sum_q_chain;
  logic [LANES_PER_GROUP:0]                carry_i_chain;
  logic [LANES_PER_GROUP:0]                carry_q_chain;

  assign sample_chain[0] = sample_in;
  assign sample_out = sample_chain[LANES_PER_GROUP];
  assign sum_i_chain[LANES_PER_GROUP] = drain_i_in;
  assign sum_q_chain[LANES_PER_GROUP] = drain_q_in;
  assign sum_i_out = sum_i_chain[0];
  assign sum_q_out = sum_q_chain[0];
  assign carry_i_chain[LANES_PER_GROUP] = drain_carry_i_in;
  assign carry_q_chain[LANES_PER_GROUP] = drain_carry_q_in;
  assign carry_i_out = carry_i_chain[0];
  assign carry_q_out = carry_q_chain[0];

  for (genvar lane = 0; lane < LANES_PER_GROUP; lane++) begin : g_lane
    ce_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .command    (command),
      .sample_in  (sample_chain[lane]),
      .sample     (sample_chain[lane+1]),
      .drain_i_in (sum_i_chain[lane+1]),
      .drain_q_in (sum_q_chain[lane+1]),
      .drain_carry_i_in (carry_i_chain[lane+1]),
      .drain_carry_q_in (carry_q_chain[lane+1]),
      .sum_i      (sum_i_chain[lane]),
      .sum_q      (sum_q_chain[lane]),
      .carry_i    (carry_i_chain[lane]),
      .carry_q    (carry_q_chain[lane])
    );
  end

endmodule
