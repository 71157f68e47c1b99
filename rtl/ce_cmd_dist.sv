// Registered tree that carries the lane command and the head sample to the lanes.
module ce_cmd_dist
  import guahayona_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  lane_command_t              command,         // issued this cycle
  input  logic [15:0]                sample,          // sample that the command shifts in
  output lane_command_t [GROUPS-1:0] group_command,
  output logic [15:0]                head_sample
);

  // Every lane sees its command after root, mid, group and its own lane register, and lane 0
  // sees the sample after four registers too, so the depths must stay equal. Synthesis must keep the
  // mid and group registers apart, because they hold equal values.
  localparam int GROUPS_PER_MID = GROUPS / 2;

  lane_command_t             root_command;
  lane_command_t [1:0]       mid_command;
  logic [15:0]               root_sample;
  logic [15:0]               mid_sample;
  logic [15:0]               group_sample;

  // COMMAND TREE
  always_ff @(posedge clk) begin
    if (rst) begin
      root_command <= '0;
    end else begin
      root_command <= command;
    end
  end

  for (genvar mid = 0; mid < 2; mid++) begin : g_mid
    always_ff @(posedge clk) begin
      if (rst) begin
        mid_command[mid] <= '0;
      end else begin
        mid_command[mid] <= root_command;
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    always_ff @(posedge clk) begin
      if (rst) begin
        group_command[group] <= '0;
      end else begin
        group_command[group] <= mid_command[group / GROUPS_PER_MID];
      end
    end
  end

  // HEAD SAMPLE PIPELINE
  always_ff @(posedge clk) begin
    root_sample <= sample;
    mid_sample <= root_sample;
    group_sample <= mid_sample;
    head_sample <= group_sample;
  end

endmodule
