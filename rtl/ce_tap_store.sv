// Packs scaled taps four to a word into the three tap memories.
module ce_tap_store
  import guahayona_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  tap_valid,
  input  logic [TAP_WIDTH-1:0]  tap_i,
  input  logic [TAP_WIDTH-1:0]  tap_q,
  output logic                  word_written,

  // Drain reads
  input  logic                  read_request,
  input  logic [1:0]            read_memory,
  input  logic [7:0]            read_address,
  output logic                  read_grant,
  output logic [127:0]          read_data     // the cycle after the grant
);

  // GATHER
  logic [1:0]       slot;
  logic [2:0][31:0] gathered;

  for (genvar position = 0; position < 3; position++) begin : g_gather
    logic        gather_clk;
    logic [31:0] tap;

    ce_clock_gate u_gather_gate (
      .clk     (clk),
      .enable  (tap_valid & (slot == 2'(position))),
      .scan_en (scan_en),
      .gclk    (gather_clk)
    );

    always_ff @(posedge gather_clk) begin
      tap <= {tap_i, tap_q};
    end

    assign gathered[position] = tap;
  end

  // WRITE POINTER
  logic [1:0] write_memory;
  logic [7:0] write_address;

  assign word_written = tap_valid & (slot == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= '0;
      write_memory <= '0;
      write_address <= '0;
    end else if (tap_valid) begin
      slot <= slot + 1'b1;
      if (word_written) begin
        if (write_address != 8'(TAP_MEMORY_WORDS - 1)) begin
          write_address <= write_address + 1'b1;
        end else begin
          write_address <= '0;
          if (write_memory != 2'(TAP_MEMORIES - 1)) begin
            write_memory <= write_memory + 1'b1;
          end else begin
            write_memory <= '0;
          end
        end
      end
    end
  end

  // MEMORIES
  // A write goes first, and a read of the same memory waits for the next cycle.
  logic [127:0]                       write_data;
  logic [TAP_MEMORIES-1:0][127:0]     memory_data;
  logic [1:0]                         read_memory_1;

  assign write_data = {tap_i, tap_q, gathered};
  assign read_grant = read_request & ~(word_written & (write_memory == read_memory));

  for (genvar memory = 0; memory < TAP_MEMORIES; memory++) begin : g_memory
    logic       write_here;
    logic       read_here;
    logic [7:0] address;

    assign write_here = word_written & (write_memory == 2'(memory));
    assign read_here = read_grant & (read_memory == 2'(memory));
    assign address = write_here ? write_address : read_address;

    ce_sram u_memory (
      .clk   (clk),
      .ce    (write_here | read_here),
      .we    (write_here),
      .addr  (address),
      .wdata (write_data),
      .rdata (memory_data[memory])
    );
  end

  always_ff @(posedge clk) begin
    read_memory_1 <= read_memory;
  end

  always_comb begin
    read_data = '0;
    for (int memory = 0; memory < TAP_MEMORIES; memory++) begin
      if (read_memory_1 == 2'(memory)) begin
        read_data = memory_data[memory];
      end
    end
  end

endmodule
