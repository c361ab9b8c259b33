// Register ring node and the clk_ring side of the register crossing.
module tifb_ring_node #(
  parameter int RING_NODE_ID = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_core_n,     // raw, before any synchronizer
  input  logic        test_mode,

  // RING
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  // REGISTER CROSSING
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  localparam logic [3:0] NODE = 4'(RING_NODE_ID);

  localparam logic [2:0] KIND_READ = 3'd0;
  localparam logic [2:0] KIND_WRITE = 3'd1;
  localparam logic [2:0] KIND_READ_RESPONSE = 3'd4;
  localparam logic [2:0] KIND_WRITE_RESPONSE = 3'd5;

  typedef enum logic [2:0] {
    RECEIVE,
    DECIDE,
    WAIT_IDLE,
    REQUEST,
    SEND
  } state_t;

  state_t           state;
  logic [3:0][15:0] buffer;           // flits of the packet held
  logic [2:0]       count;            // flits held
  logic [2:0]       length;           // flits of the packet being received
  logic [2:0]       send_index;
  logic             responding;
  logic             refused;          // core domain in reset, request not executed
  logic [31:0]      response_data;
  logic             response_error;

  logic             core_released;
  logic             core_ready;
  logic             ack;
  logic             accept;
  logic [2:0]       header_length;
  logic             last_flit;
  logic             for_us;
  logic             is_request;
  logic             out_free;
  logic [2:0]       send_length;
  logic [15:0]      send_flit;
  logic [15:0]      response_header;
  logic             answer_error;

  // PACKET LENGTH BY KIND
  function automatic logic [2:0] packet_length(input logic [2:0] kind);
    case (kind)
      KIND_READ:          packet_length = 3'd2;
      KIND_WRITE:         packet_length = 3'd4;
      KIND_READ_RESPONSE: packet_length = 3'd3;
      default:            packet_length = 3'd1;
    endcase
  endfunction

  // CORE RESET AND ACKNOWLEDGE ON CLK_RING
  // The copy of the core reset releases two clk_ring edges after rst_core_n, which is
  // later than the core itself leaves reset, so no request reaches a core in reset.
  tifb_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_released)
  );

  // The copy falls asynchronously. It is registered once more so that every
  // state register sees the same value.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= core_released;
    end
  end

  tifb_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_ack),
    .q     (ack)
  );

  // RECEIVE
  assign accept = ring_in_valid & ring_in_ready;
  assign header_length = packet_length(ring_in_data[7:5]);
  assign last_flit = (count == 3'd0) ? (header_length == 3'd1) : (count == length - 3'd1);

  // The held flits have no reset. A ring reset must not disturb the address and data
  // of an access that the core domain may be sampling at that moment.
  always_ff @(posedge clk) begin
    if (accept) begin
      buffer[count[1:0]] <= ring_in_data;
    end
  end

  // DECODE
  assign for_us = buffer[0][15:12] == NODE;
  assign is_request = (buffer[0][7:5] == KIND_READ) | (buffer[0][7:5] == KIND_WRITE);

  // SEND
  assign out_free = ~ring_out_valid | ring_out_ready;
  assign answer_error = refused | response_error;
  assign response_header = {buffer[0][11:8], NODE, reg_write ? KIND_WRITE_RESPONSE : KIND_READ_RESPONSE,
                            answer_error, buffer[0][3:0]};

  always_comb begin
    if (!responding) begin
      send_length = count;
      send_flit = buffer[send_index[1:0]];
    end else begin
      send_length = reg_write ? 3'd1 : 3'd3;
      case (send_index)
        3'd0:    send_flit = response_header;
        3'd1:    send_flit = answer_error ? 16'd0 : response_data[31:16];
        default: send_flit = answer_error ? 16'd0 : response_data[15:0];
      endcase
    end
  end

  // RESPONSE CAPTURE
  // The core holds rdata and error while its acknowledge is high.
  always_ff @(posedge clk) begin
    if (state == REQUEST && ack && core_ready) begin
      response_data <= reg_rdata;
      response_error <= reg_error;
    end
  end

  // CROSSING PAYLOAD
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      reg_write <= buffer[0][7:5] == KIND_WRITE;
    end
  end

  assign reg_addr = buffer[1];
  assign reg_wdata = {buffer[2], buffer[3]};

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RECEIVE;
      count <= '0;
      length <= '0;
      send_index <= '0;
      responding <= 1'b0;
      refused <= 1'b0;
      reg_req <= 1'b0;
      ring_in_ready <= 1'b0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      case (state)
        RECEIVE: begin
          ring_in_ready <= ~(accept & last_flit);
          if (accept) begin
            count <= count + 3'd1;
            if (count == 3'd0) begin
              length <= header_length;
            end
            if (last_flit) begin
              state <= DECIDE;
            end
          end
        end

        DECIDE: begin
          send_index <= '0;
          if (!for_us) begin
            responding <= 1'b0;
            state <= SEND;
          end else if (!is_request) begin
            count <= '0;
            ring_in_ready <= 1'b1;
            state <= RECEIVE;
          end else begin
            responding <= 1'b1;
            refused <= 1'b0;
            state <= WAIT_IDLE;
          end
        end

        // The previous access can still hold its acknowledge high.
        WAIT_IDLE: begin
          if (!core_ready) begin
            refused <= 1'b1;
            state <= SEND;
          end else if (!ack) begin
            reg_req <= 1'b1;
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (!core_ready) begin
            reg_req <= 1'b0;
            refused <= 1'b1;
            state <= SEND;
          end else if (ack) begin
            reg_req <= 1'b0;
            state <= SEND;
          end
        end

        SEND: begin
          if (out_free) begin
            if (send_index != send_length) begin
              ring_out_valid <= 1'b1;
              ring_out_data <= send_flit;
              send_index <= send_index + 3'd1;
            end else begin
              ring_out_valid <= 1'b0;
              count <= '0;
              ring_in_ready <= 1'b1;
              state <= RECEIVE;
            end
          end
        end

        default: begin
          state <= RECEIVE;
        end
      endcase
    end
  end

endmodule
