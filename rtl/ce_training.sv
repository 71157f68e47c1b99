// Training memory with its configuration port and the symbol prefetch for the lanes.
module ce_training
  import guahayona_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         capture_busy,
  input  logic         computing,
  input  logic         estimate_start,
  input  logic [3:0]   rx_last,
  input  logic [3:0]   tx_last,

  // Configuration access
  input  logic         train_wr_valid,
  input  logic [7:0]   train_wr_addr,
  input  logic [127:0] train_wr_data,
  output logic         train_error,
  input  logic         train_rd_valid,
  input  logic [7:0]   train_rd_addr,
  output logic         train_rd_ready,
  output logic         train_rd_resp_valid,
  output logic [127:0] train_rd_resp_data,

  // Symbols to the sequencer
  output logic         symbol_valid,
  output logic [1:0]   symbol,
  input  logic         symbol_take
);

  // PORT ORDER
  // The estimate reads only while capture_busy is set, and writes are discarded then and until
  // the estimate's last tap is written, so a write never meets a symbol read. A configuration
  // read takes any other free cycle.
  logic         write_accept;
  logic         symbol_read;
  logic         config_read;
  logic [7:0]   symbol_address;
  logic         memory_select;
  logic [7:0]   memory_address;
  logic [127:0] read_data;

  assign write_accept = train_wr_valid & ~capture_busy & ~computing;
  assign train_error = train_wr_valid & (capture_busy | computing);
  assign config_read = train_rd_valid & ~write_accept & ~symbol_read;
  assign train_rd_ready = config_read;

  assign memory_select = write_accept | symbol_read | config_read;

  always_comb begin
    if (write_accept) begin
      memory_address = train_wr_addr;
    end else if (symbol_read) begin
      memory_address = symbol_address;
    end else begin
      memory_address = train_rd_addr;
    end
  end

  ce_sram u_memory (
    .clk   (clk),
    .ce    (memory_select),
    .we    (write_accept),
    .addr  (memory_address),
    .wdata (train_wr_data),
    .rdata (read_data)
  );

  // READ REPLY
  logic config_read_1;
  logic reply_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_read_1 <= 1'b0;
      train_rd_resp_valid <= 1'b0;
    end else begin
      config_read_1 <= config_read;
      train_rd_resp_valid <= config_read_1;
    end
  end

  ce_clock_gate u_reply_gate (
    .clk     (clk),
    .enable  (config_read_1),
    .scan_en (scan_en),
    .gclk    (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    train_rd_resp_data <= read_data;
  end

  // SYMBOL READ ORDER
  logic                   active;
  logic [3:0]             rx_channel;
  logic [3:0]             tx_channel;
  logic [BLOCK_WIDTH-1:0] block;
  logic [3:0]             word;
  logic [1:0]             reserved;
  logic                   pop;

  logic last_word;
  logic last_block;
  logic last_pass;

  assign last_word = (word == 4'(SYMBOL_WORDS - 1));
  assign last_block = (block == BLOCK_WIDTH'(LAG_BLOCKS - 1));
  assign last_pass = last_block & (tx_channel == tx_last) & (rx_channel == rx_last);

  assign symbol_read = active & (reserved < 2'd2) & ~write_accept;

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(active & ~capture_busy));
    end
  end
  assign symbol_address = {tx_channel, word};

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      rx_channel <= '0;
      tx_channel <= '0;
      block <= '0;
      word <= '0;
    end else if (estimate_start) begin
      active <= 1'b1;
      rx_channel <= '0;
      tx_channel <= '0;
      block <= '0;
      word <= '0;
    end else if (symbol_read) begin
      word <= word + 1'b1;
      if (last_word) begin
        if (last_pass) begin
          active <= 1'b0;
        end else if (!last_block) begin
          block <= block + 1'b1;
        end else begin
          block <= '0;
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
    end else if (symbol_read & ~pop) begin
      reserved <= reserved + 1'b1;
    end else if (pop & ~symbol_read) begin
      reserved <= reserved - 1'b1;
    end
  end

  // SYMBOL BUFFER
  logic             symbol_read_1;
  logic [1:0][127:0] buffer;
  logic [1:0]       held;
  logic             write_slot;
  logic             read_slot;
  logic [5:0]       index;            // symbol within the word

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_read_1 <= 1'b0;
    end else begin
      symbol_read_1 <= symbol_read;
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_buffer
    logic         buffer_clk;
    logic [127:0] entry;

    ce_clock_gate u_buffer_gate (
      .clk     (clk),
      .enable  (symbol_read_1 & (write_slot == 1'(slot))),
      .scan_en (scan_en),
      .gclk    (buffer_clk)
    );

    always_ff @(posedge buffer_clk) begin
      entry <= read_data;
    end

    assign buffer[slot] = entry;
  end

  assign symbol_valid = (held != 2'd0);
  assign symbol = buffer[read_slot][2 * index +: 2];
  assign pop = symbol_take & (index == 6'd63);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      index <= '0;
    end else begin
      if (symbol_read_1) begin
        write_slot <= ~write_slot;
      end
      if (symbol_take) begin
        index <= index + 1'b1;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      if (symbol_read_1 & ~pop) begin
        held <= held + 1'b1;
      end else if (pop & ~symbol_read_1) begin
        held <= held - 1'b1;
      end
    end
  end

endmodule
