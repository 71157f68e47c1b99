// Reads the active capture memory and hands one sample a cycle to the shift line.
module ce_feed
  import guahayona_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic                                  estimate_start,
  input  logic [3:0]                            rx_last,
  input  logic [3:0]                            tx_last,

  // Capture memory reads
  output logic                                  read_valid,
  output logic [2:0]                            read_memory,
  output logic [7:0]                            read_address,
  input  logic [CAPTURE_MEMORIES-1:0][127:0]    read_data,

  // Samples to the head of the line
  output logic                                  sample_valid,
  output logic [15:0]                           sample,
  input  logic                                  sample_take
);

  localparam int FIRST_WORD_STEP = LANES / SAMPLES_PER_WORD;

  // READ ORDER
  // The feed runs through the same passes as the sequencer, ahead of it by at most two words.
  logic                   active;
  logic [3:0]             rx_channel;
  logic [3:0]             tx_channel;
  logic [BLOCK_WIDTH-1:0] block;
  logic [8:0]             word;             // word within the pass
  logic [1:0]             reserved;         // buffer entries held or on their way
  logic                   pop;

  logic last_word;
  logic last_block;
  logic last_pass;

  assign last_word = (word == 9'(WORDS_PER_PASS - 1));
  assign last_block = (block == BLOCK_WIDTH'(LAG_BLOCKS - 1));
  assign last_pass = last_block & (tx_channel == tx_last) & (rx_channel == rx_last);

  assign read_valid = active & (reserved < 2'd2);
  assign read_memory = rx_channel[3:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      rx_channel <= '0;
      tx_channel <= '0;
      block <= '0;
      word <= '0;
      read_address <= '0;
    end else if (estimate_start) begin
      active <= 1'b1;
      rx_channel <= '0;
      tx_channel <= '0;
      block <= '0;
      word <= '0;
      read_address <= '0;
    end else if (read_valid) begin
      if (!last_word) begin
        word <= word + 1'b1;
        read_address <= read_address + 1'b1;
      end else begin
        word <= '0;
        if (last_pass) begin
          active <= 1'b0;
        end else if (!last_block) begin
          block <= block + 1'b1;
          read_address <= 8'(FIRST_WORD_STEP) * 8'(block + 1'b1);
        end else begin
          block <= '0;
          read_address <= '0;
          if (tx_channel != tx_last) begin
            tx_channel <= tx_channel + 1'b1;
          end else begin
            tx_channel <= '0;
            rx_channel <= rx_channel + 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (read_valid & ~pop) begin
      reserved <= reserved + 1'b1;
    end else if (pop & ~read_valid) begin
      reserved <= reserved - 1'b1;
    end
  end

  // READ PIPELINE
  logic       read_valid_1;
  logic [2:0] read_memory_1;
  logic       read_half_1;
  logic       read_valid_2;
  logic [2:0] read_memory_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
    end else begin
      read_valid_1 <= read_valid;
      read_valid_2 <= read_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    read_memory_1 <= read_memory;
    read_half_1 <= rx_channel[0];
    read_memory_2 <= read_memory_1;
  end

  // CHANNEL REGISTERS
  // One register sits beside each memory, because the read arrives late in the cycle.
  logic [CAPTURE_MEMORIES-1:0][63:0] channel_word;

  for (genvar memory = 0; memory < CAPTURE_MEMORIES; memory++) begin : g_channel
    logic        channel_clk;
    logic [63:0] channel_register;

    ce_clock_gate u_channel_gate (
      .clk     (clk),
      .enable  (read_valid_1 & (read_memory_1 == 3'(memory))),
      .scan_en (scan_en),
      .gclk    (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      if (read_half_1) begin
        channel_register <= read_data[memory][127:64];
      end else begin
        channel_register <= read_data[memory][63:0];
      end
    end

    assign channel_word[memory] = channel_register;
  end

  // WORD BUFFER
  logic [63:0]      selected_word;
  logic [1:0][63:0] buffer;
  logic [1:0]       held;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       sample_index;     // sample within the word

  always_comb begin
    selected_word = '0;
    for (int memory = 0; memory < CAPTURE_MEMORIES; memory++) begin
      if (read_memory_2 == 3'(memory)) begin
        selected_word = channel_word[memory];
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic        buffer_clk;
    logic [63:0] entry;

    ce_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (read_valid_2 & (write_slot == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry <= selected_word;
    end

    assign buffer[slot] = entry;
  end

  assign sample_valid = (held != 2'd0);
  assign sample = buffer[read_slot][16 * sample_index +: 16];
  assign pop = sample_take & (sample_index == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(sample_take & ~sample_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      sample_index <= '0;
    end else begin
      if (read_valid_2) begin
        write_slot <= ~write_slot;
      end
      if (sample_take) begin
        sample_index <= sample_index + 1'b1;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      if (read_valid_2 & ~pop) begin
        held <= held + 1'b1;
      end else if (pop & ~read_valid_2) begin
        held <= held - 1'b1;
      end
    end
  end

endmodule
