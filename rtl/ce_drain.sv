// Reads tap words back in write order and sends them out as tap result words.
module ce_drain
  import guahayona_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,
  input  logic [3:0]    strap_id,

  // Estimate bookkeeping
  input  logic          estimate_start,
  input  logic [3:0]    start_burst,
  input  logic [3:0]    start_rx_last,
  input  logic [3:0]    start_tx_last,
  output logic          queue_full,

  // Tap memory
  input  logic          word_written,
  output logic          read_request,
  output logic [1:0]    read_memory,
  output logic [7:0]    read_address,
  input  logic          read_grant,
  input  logic [127:0]  read_data,

  // Result words
  output logic          tap_valid,
  output logic [63:0]   tap_data,
  input  logic          tap_ready,
  output logic          taps_pending
);

  // STORED WORDS
  logic [9:0] stored;                 // written and not yet read
  logic [1:0] reserved;               // buffer entries held or on their way
  logic       pop;

  assign read_request = (stored != '0) & (reserved < 2'd2);
  assign taps_pending = (stored != '0) | (reserved != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= '0;
    end else if (word_written & ~read_grant) begin
      stored <= stored + 1'b1;
    end else if (read_grant & ~word_written) begin
      stored <= stored - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved <= '0;
    end else if (read_grant & ~pop) begin
      reserved <= reserved + 1'b1;
    end else if (pop & ~read_grant) begin
      reserved <= reserved - 1'b1;
    end
  end

  // READ POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_memory <= '0;
      read_address <= '0;
    end else if (read_grant) begin
      if (read_address != 8'(TAP_MEMORY_WORDS - 1)) begin
        read_address <= read_address + 1'b1;
      end else begin
        read_address <= '0;
        if (read_memory != 2'(TAP_MEMORIES - 1)) begin
          read_memory <= read_memory + 1'b1;
        end else begin
          read_memory <= '0;
        end
      end
    end
  end

  // WORD BUFFER
  logic              read_grant_1;
  logic [1:0][127:0] buffer;
  logic [1:0]        held;
  logic              write_slot;
  logic              read_slot;
  logic [1:0]        position;        // tap within the word
  logic              advance;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_grant_1 <= 1'b0;
    end else begin
      read_grant_1 <= read_grant;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic         buffer_clk;
    logic [127:0] entry;

    ce_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (read_grant_1 & (write_slot == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry <= read_data;
    end

    assign buffer[slot] = entry;
  end

  assign tap_valid = (held != 2'd0);
  assign advance = tap_valid & tap_ready;
  assign pop = advance & (position == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      position <= '0;
    end else begin
      if (read_grant_1) begin
        write_slot <= ~write_slot;
      end
      if (advance) begin
        position <= position + 1'b1;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      if (read_grant_1 & ~pop) begin
        held <= held + 1'b1;
      end else if (pop & ~read_grant_1) begin
        held <= held - 1'b1;
      end
    end
  end

  // ESTIMATE QUEUE
  // The next estimate may start while this one still drains, so each keeps its own burst
  // and loop limits here until its last tap has left.
  logic [1:0]       queue_count;
  logic             queue_write;
  logic             queue_read;
  logic [1:0][11:0] queue;
  logic             estimate_done;

  assign queue_full = (queue_count == 2'd2);

  for (genvar entry = 0; entry < 2; entry++) begin : g_queue
    logic        queue_clk;
    logic [11:0] record;

    ce_clock_gate u_queue_gate (
      .clk     (clk),
      .enable  (estimate_start & (queue_write == 1'(entry))),
      .scan_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      record <= {start_burst, start_rx_last, start_tx_last};
    end

    assign queue[entry] = record;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
    end else begin
      if (estimate_start) begin
        queue_write <= ~queue_write;
      end
      if (estimate_done) begin
        queue_read <= ~queue_read;
      end
      if (estimate_start & ~estimate_done) begin
        queue_count <= queue_count + 1'b1;
      end else if (estimate_done & ~estimate_start) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  // TAP POSITION
  logic [3:0]             burst;
  logic [3:0]             rx_last;
  logic [3:0]             tx_last;
  logic [3:0]             rx_channel;
  logic [3:0]             tx_channel;
  logic [BLOCK_WIDTH-1:0] block;
  logic [7:0]             lag;
  logic [7:0]             block_base;
  logic                   last_block;
  logic                   block_done;

  assign {burst, rx_last, tx_last} = queue[queue_read];
  assign block_base = 8'(LANES) * 8'(block);
  assign last_block = (block == BLOCK_WIDTH'(LAG_BLOCKS - 1));
  assign block_done = (lag == block_base);
  assign estimate_done = advance & block_done & last_block & (tx_channel == tx_last) & (rx_channel == rx_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_channel <= '0;
      tx_channel <= '0;
      block <= '0;
      lag <= 8'(LANES - 1);
    end else if (advance) begin
      if (!block_done) begin
        lag <= lag - 1'b1;
      end else if (!last_block) begin
        block <= block + 1'b1;
        lag <= block_base + 8'(2 * LANES - 1);
      end else begin
        block <= '0;
        lag <= 8'(LANES - 1);
        if (estimate_done) begin
          tx_channel <= '0;
          rx_channel <= '0;
        end else if (tx_channel != tx_last) begin
          tx_channel <= tx_channel + 1'b1;
        end else begin
          tx_channel <= '0;
          rx_channel <= rx_channel + 1'b1;
        end
      end
    end
  end

  // RESULT WORD
  logic [31:0] tap_slot;

  assign tap_slot = buffer[read_slot][32 * position +: 32];
  assign tap_data = {2'b00, strap_id, burst, rx_channel, tx_channel, lag, 6'b000000, tap_slot};

endmodule
