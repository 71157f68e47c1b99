// Estimate control that steps the passes and issues one lane command a cycle.
module ce_sequencer
  import guahayona_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // Operating registers and capture
  input  logic [3:0]             ctl_shift,
  input  logic [3:0]             ctl_rx_last,
  input  logic [3:0]             ctl_tx_last,
  input  logic                   capture_ready,     // a burst waits for its estimate
  input  logic                   queue_full,        // the drain holds two estimates

  // Sample and symbol sources
  input  logic                   sample_valid,
  input  logic                   symbol_valid,
  input  logic [1:0]             symbol,
  output logic                   sample_take,
  output logic                   symbol_take,

  // Tap memory accounting
  input  logic                   word_written,
  input  logic                   word_read,

  // Lane command and estimate events
  output lane_command_t          command,
  output logic                   estimate_start,
  output logic                   last_accumulate,
  output logic [NEGATION_WIDTH-1:0] negations_i,  // of the last whole pass, for its I sums
  output logic [NEGATION_WIDTH-1:0] negations_q,
  output logic                   computing,

  // Shadow registers
  output logic [3:0]             shift,
  output logic [3:0]             rx_last,
  output logic [3:0]             tx_last
);

  typedef enum logic [1:0] {
    IDLE,
    PASSES,
    FINAL_DRAIN,
    FLUSH
  } state_t;

  state_t                 state;
  logic [10:0]            step;             // cycle within a pass or the final drain
  logic [3:0]             rx_channel;
  logic [3:0]             tx_channel;
  logic [BLOCK_WIDTH-1:0] block;
  logic                   first_pass;
  logic [9:0]             outstanding;      // tap words issued and not yet read out
  logic [2:0]             writes_pending;   // tap words issued and not yet written

  // ESTIMATE START
  assign estimate_start = (state == IDLE) & capture_ready & ~queue_full;
  assign computing = (state != IDLE);

  // Shift and mode are copied here, so a write during an estimate waits for the next one.
  logic shadow_clk;

  ce_clock_gate u_shadow_gate (
    .clk     (clk),
    .enable  (estimate_start),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shift <= ctl_shift;
    rx_last <= ctl_rx_last;
    tx_last <= ctl_tx_last;
  end

  // ISSUE
  logic in_passes;
  logic in_final;
  logic priming;
  logic want_accumulate;
  logic want_drain;
  logic needs_credit;
  logic credit_available;
  logic ready;
  logic issue;

  assign in_passes = (state == PASSES);
  assign in_final = (state == FINAL_DRAIN);
  assign priming = (step < 11'(LANES));
  assign want_accumulate = in_passes & ~priming;
  assign want_drain = (in_passes & priming & ~first_pass) | in_final;

  // A tap word takes its place in tap memory when the drain of its first tap is issued.
  assign needs_credit = want_drain & (step[1:0] == 2'd0);
  assign credit_available = (outstanding < 10'(TAP_WORDS));

  assign ready = (~in_passes | sample_valid)
               & (~want_accumulate | symbol_valid)
               & (~needs_credit | credit_available);
  assign issue = (in_passes | in_final) & ready;

  assign command.symbol = (issue & want_accumulate) ? symbol : 2'b00;
  assign command.shift = issue & in_passes;
  assign command.accumulate = issue & want_accumulate;
  assign command.first = issue & want_accumulate & (step == 11'(LANES));
  assign command.drain = issue & want_drain;

  assign sample_take = command.shift;
  assign symbol_take = command.accumulate;

  // PASS LOOPS
  logic end_of_pass;
  logic end_of_final;
  logic last_block;
  logic last_pass;

  assign end_of_pass = (step == 11'(PASS_CYCLES - 1));
  assign end_of_final = (step == 11'(LANES - 1));
  assign last_block = (block == BLOCK_WIDTH'(LAG_BLOCKS - 1));
  assign last_pass = last_block & (tx_channel == tx_last) & (rx_channel == rx_last);
  assign last_accumulate = issue & in_passes & end_of_pass & last_pass;

  // NEGATIONS
  // Every lane adds the same bias to its sums in a pass, set by the symbols alone. The
  // negations of each pass are counted as its accumulates issue and held from its last
  // accumulate on, for the scaler, until the end of the next pass. The I sums negate rI
  // with a and rQ with b, the Q sums rQ with a and rI with not b.
  logic [NEGATION_WIDTH-1:0] count_i;
  logic [NEGATION_WIDTH-1:0] count_q;
  logic [NEGATION_WIDTH-1:0] next_count_i;
  logic [NEGATION_WIDTH-1:0] next_count_q;

  assign next_count_i = (command.first ? '0 : count_i) + {{(NEGATION_WIDTH-1){1'b0}}, command.symbol[0]}
                      + {{(NEGATION_WIDTH-1){1'b0}}, command.symbol[1]};
  assign next_count_q = (command.first ? '0 : count_q) + {{(NEGATION_WIDTH-1){1'b0}}, command.symbol[0]}
                      + {{(NEGATION_WIDTH-1){1'b0}}, ~command.symbol[1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_i <= '0;
      count_q <= '0;
      negations_i <= '0;
      negations_q <= '0;
    end else if (command.accumulate) begin
      count_i <= next_count_i;
      count_q <= next_count_q;
      if (end_of_pass) begin
        negations_i <= next_count_i;
        negations_q <= next_count_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      rx_channel <= '0;
      tx_channel <= '0;
      block <= '0;
      first_pass <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (estimate_start) begin
            state <= PASSES;
            step <= '0;
            rx_channel <= '0;
            tx_channel <= '0;
            block <= '0;
            first_pass <= 1'b1;
          end
        end

        PASSES: begin
          if (issue) begin
            if (end_of_pass) begin
              step <= '0;
              first_pass <= 1'b0;
              if (last_pass) begin
                state <= FINAL_DRAIN;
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
            end else begin
              step <= step + 1'b1;
            end
          end
        end

        FINAL_DRAIN: begin
          if (issue) begin
            if (end_of_final) begin
              step <= '0;
              state <= FLUSH;
            end else begin
              step <= step + 1'b1;
            end
          end
        end

        FLUSH: begin
          if (writes_pending == '0) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // TAP CREDITS
  logic word_issued;

  assign word_issued = command.drain & (step[1:0] == 2'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (needs_credit & issue & ~word_read) begin
      outstanding <= outstanding + 1'b1;
    end else if (word_read & ~(needs_credit & issue)) begin
      outstanding <= outstanding - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      writes_pending <= '0;
    end else if (word_issued & ~word_written) begin
      writes_pending <= writes_pending + 1'b1;
    end else if (word_written & ~word_issued) begin
      writes_pending <= writes_pending - 1'b1;
    end
  end

endmodule
