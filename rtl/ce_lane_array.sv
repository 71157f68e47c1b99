// The ring of lane groups that correlates one lag block.
module ce_lane_array
  import guahayona_pkg::*;
(
  input  logic                             clk,
  input  logic                             scan_en,
  input  lane_command_t [GROUPS-1:0]       group_command,
  input  logic [15:0]                      head_sample,
  output logic [SUM_WIDTH-1:0]             drain_i,     // sums leaving lane 0
  output logic [SUM_WIDTH-1:0]             drain_q,
  output logic                             drain_carry_i,   // their pending carries
  output logic                             drain_carry_q
);

  logic [GROUPS:0][15:0]          sample_chain;     // the last lane's sample has no reader
  logic [GROUPS:0][SUM_WIDTH-1:0] sum_i_chain;
  logic [GROUPS:0][SUM_WIDTH-1:0] sum_q_chain;
  logic [GROUPS:0]                carry_i_chain;
  logic [GROUPS:0]                carry_q_chain;

  // The last lane drains from lane 0, which sits beside it, so every lane is alike.
  assign sample_chain[0] = head_sample;
  assign sum_i_chain[GROUPS] = sum_i_chain[0];
  assign sum_q_chain[GROUPS] = sum_q_chain[0];
  assign drain_i = sum_i_chain[0];
  assign drain_q = sum_q_chain[0];
  assign carry_i_chain[GROUPS] = carry_i_chain[0];
  assign carry_q_chain[GROUPS] = carry_q_chain[0];
  assign drain_carry_i = carry_i_chain[0];
  assign drain_carry_q = carry_q_chain[0];

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    ce_lane_group u_group (
      .clk        (clk),
      .scan_en    (scan_en),
      .command    (group_command[group]),
      .sample_in  (sample_chain[group]),
      .sample_out (sample_chain[group+1]),
      .drain_i_in (sum_i_chain[group+1]),
      .drain_q_in (sum_q_chain[group+1]),
      .drain_carry_i_in (carry_i_chain[group+1]),
      .drain_carry_q_in (carry_q_chain[group+1]),
      .sum_i_out  (sum_i_chain[group]),
      .sum_q_out  (sum_q_chain[group]),
      .carry_i_out (carry_i_chain[group]),
      .carry_q_out (carry_q_chain[group])
    );
  end

endmodule
