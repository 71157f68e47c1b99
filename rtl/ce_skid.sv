// Two-entry skid buffer whose ready is a register.
module ce_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             main_open;
  logic             main_load;
  logic             skid_load;

  assign main_open = ~out_valid | out_ready;
  assign main_load = main_open & (skid_valid | in_valid);
  assign skid_load = in_valid & in_ready & ~main_open;

  // FLAGS
  // The flags also clear on rst_early, so that ready and valid fall in the
  // first cycle of internal reset and ready rises in the first cycle after it.
  always_ff @(posedge clk) begin
    if (rst | rst_early) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= ~rst_early;
    end else if (main_open) begin
      out_valid  <= skid_valid | (in_valid & in_ready);
      skid_valid <= 1'b0;
      in_ready   <= 1'b1;
    end else if (skid_load) begin
      skid_valid <= 1'b1;
      in_ready   <= 1'b0;
    end
  end

  // DATA
  // These are port registers, so they run on the free clock with the other port registers,
  // near the mean clock arrival. A clock gate here would take the port's valid or ready on
  // its enable and capture it well ahead of the mean.
  always_ff @(posedge clk) begin
    if (main_load) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
  end

endmodule
