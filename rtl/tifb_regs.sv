// Register crossing on clk_core and the register bus to the four channels.
module tifb_regs (
  input  logic             clk,
  input  logic             rst_n,

  // REGISTER CROSSING
  input  logic             reg_req,       // clk_ring level
  input  logic             reg_write,     // held while reg_req is high
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,     // held while reg_ack is high
  output logic             reg_error,

  // REGISTER BUS
  output logic [3:0]       cfg_select,
  output logic             cfg_write,
  output logic             cfg_read,
  output logic [7:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]       cfg_error
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ACCESS,
    ANSWER,
    HOLD
  } state_t;

  state_t      state;
  logic        request;
  logic        write;
  logic [7:0]  page;                // reg_addr[15:8]
  logic [31:0] select_rdata;
  logic        select_error;

  tifb_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reg_req),
    .q     (request)
  );

  // CAPTURE FROM CLK_RING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write <= 1'b0;
      page <= '0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (state == IDLE && request) begin
      write <= reg_write;
      page <= reg_addr[15:8];
      cfg_addr <= reg_addr[7:0];
      cfg_wdata <= reg_wdata;
    end
  end

  // CHANNEL ANSWER
  always_comb begin
    select_rdata = '0;
    select_error = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      if (cfg_select[channel]) begin
        select_rdata = select_rdata | cfg_rdata[channel];
        select_error = select_error | cfg_error[channel];
      end
    end
  end

  // RESPONSE
  // No reset here. The ring side can be sampling the response of a finished access
  // just as rst_core_n is asserted, and a cleared word would reach it as a valid answer.
  always_ff @(posedge clk) begin
    if (state == DECODE && page[7:2] != 6'd0) begin
      reg_rdata <= '0;
      reg_error <= 1'b1;
    end else if (state == ANSWER) begin
      reg_rdata <= select_error ? 32'd0 : select_rdata;
      reg_error <= select_error;
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_select <= '0;
      cfg_write <= 1'b0;
      cfg_read <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (page[7:2] != 6'd0) begin
            reg_ack <= 1'b1;
            state <= HOLD;
          end else begin
            cfg_select <= 4'b0001 << page[1:0];
            cfg_write <= write;
            cfg_read <= ~write;
            state <= ACCESS;
          end
        end

        ACCESS: begin
          cfg_write <= 1'b0;
          cfg_read <= 1'b0;
          state <= ANSWER;
        end

        ANSWER: begin
          reg_ack <= 1'b1;
          cfg_select <= '0;
          state <= HOLD;
        end

        HOLD: begin
          if (!request) begin
            reg_ack <= 1'b0;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
