// Read reply buffer that sends one register or training reply at a time.
module ce_reply (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   strap_id,

  // Read requests from the packet parser
  input  logic         start_register,
  input  logic         start_train,
  input  logic [15:0]  start_address,
  output logic         busy,

  // Register file
  output logic [15:0]  register_address,
  input  logic [31:0]  register_data,

  // Training memory
  output logic         train_rd_valid,
  output logic [7:0]   train_rd_addr,
  input  logic         train_rd_ready,
  input  logic         train_rd_resp_valid,
  input  logic [127:0] train_rd_resp_data,

  // Reply words
  output logic         reply_valid,
  output logic [63:0]  reply_data,
  input  logic         reply_ready
);

  typedef enum logic [2:0] {
    IDLE,
    FETCH,      // register file is read in this cycle
    REQUEST,    // training read waits to be taken
    RESPONSE,   // training data is on its way
    SEND
  } phase_t;

  localparam logic [1:0] KIND_REGISTER = 2'd1;
  localparam logic [1:0] KIND_TRAINING = 2'd2;

  phase_t       phase;
  logic         training;
  logic [1:0]   part;
  logic [15:0]  address;
  logic [127:0] data;
  logic [31:0]  part_data;
  logic         last_part;
  logic         start;
  logic         data_load;
  logic         address_clock;
  logic         data_clock;

  assign start     = start_register | start_train;
  assign last_part = ~training | (part == 2'd3);
  assign data_load = (phase == FETCH) | ((phase == RESPONSE) & train_rd_resp_valid);

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase    <= IDLE;
      training <= 1'b0;
      part     <= 2'd0;
    end else begin
      case (phase)
        IDLE: begin
          training <= start_train;
          part     <= 2'd0;
          if (start_register) begin
            phase <= FETCH;
          end else if (start_train) begin
            phase <= REQUEST;
          end
        end
        FETCH: begin
          phase <= SEND;
        end
        REQUEST: begin
          if (train_rd_ready) begin
            phase <= RESPONSE;
          end
        end
        RESPONSE: begin
          if (train_rd_resp_valid) begin
            phase <= SEND;
          end
        end
        SEND: begin
          if (reply_ready) begin
            part <= part + 2'd1;
            if (last_part) begin
              phase <= IDLE;
            end
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // ADDRESS AND DATA
  ce_clock_gate u_address_gate (
    .clk     (clk),
    .enable  (start),
    .scan_en (scan_en),
    .gclk    (address_clock)
  );

  ce_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge address_clock) begin
    address <= start_address;
  end

  always_ff @(posedge data_clock) begin
    data <= training ? train_rd_resp_data : {96'd0, register_data};
  end

  // OUTPUTS
  always_comb begin
    case (part)
      2'd0:    part_data = data[31:0];
      2'd1:    part_data = data[63:32];
      2'd2:    part_data = data[95:64];
      default: part_data = data[127:96];
    endcase
  end

  assign busy             = (phase != IDLE);
  assign register_address = address;
  assign train_rd_valid   = (phase == REQUEST);
  assign train_rd_addr    = address[7:0];
  assign reply_valid      = (phase == SEND);
  assign reply_data       = {training ? KIND_TRAINING : KIND_REGISTER, strap_id, 8'd0, part, address, part_data};

endmodule
