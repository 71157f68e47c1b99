// Reset pipeline from the rst_n pin to the internal synchronous reset.
module ce_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,   // one cycle ahead of rst
  output logic rst
);

  always_ff @(posedge clk) begin
    rst_early <= ~rst_n;
    rst       <= rst_early;
  end

endmodule
