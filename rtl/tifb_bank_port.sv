// Request select, SRAM input registers and read capture of one bank.
module tifb_bank_port #(
  parameter int RETIME_STAGES = 0
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // GRANTED REQUEST
  input  logic [7:0]       grant,          // ch0 wr, ch0 rd, ch1 wr, ...
  input  logic [7:0][8:0]  port_address,   // addr[12:4] of each port
  input  logic [3:0][27:0] write_data,

  // READ RETURN
  output logic [3:0]       return_to,      // one-hot channel, zero when idle
  output logic [27:0]      return_data
);

  logic [8:0]  select_address;
  logic [27:0] select_data;
  logic [1:0]  select_channel;
  logic        select_write;
  logic [3:0]  select_read_to;

  logic [8:0]  request_address;
  logic [27:0] request_data;
  logic [1:0]  request_channel;
  logic        request_write;
  logic [3:0]  request_read_to;

  logic [9:0]  sram_address;
  logic        sram_half;
  logic [27:0] sram_data;
  logic        sram_write;
  logic [3:0]  sram_read_to;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] sram_read_data;        // bits 31:28 and 63:60 are never written
  /* verilator lint_on UNUSEDSIGNAL */

  logic        access_half;
  logic [3:0]  access_read_to;

  logic [3:0]  capture_to;
  logic [27:0] capture_data;

  // REQUEST SELECT
  always_comb begin
    select_address = '0;
    select_data = '0;
    for (int port = 0; port < 8; port++) begin
      if (grant[port]) begin
        select_address = select_address | port_address[port];
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (grant[2 * channel]) begin
        select_data = select_data | write_data[channel];
      end
    end
  end

  assign select_channel[1] = |grant[7:4];
  assign select_channel[0] = |{grant[7:6], grant[3:2]};
  assign select_write = |{grant[6], grant[4], grant[2], grant[0]};
  assign select_read_to = {grant[7], grant[5], grant[3], grant[1]};

  // REQUEST RETIMING
  if (RETIME_STAGES > 0) begin : g_request_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        request_write <= 1'b0;
        request_read_to <= '0;
      end else begin
        request_write <= select_write;
        request_read_to <= select_read_to;
      end
    end

    always_ff @(posedge clk) begin
      request_address <= select_address;
      request_data <= select_data;
      request_channel <= select_channel;
    end
  end else begin : g_request_direct
    assign request_address = select_address;
    assign request_data = select_data;
    assign request_channel = select_channel;
    assign request_write = select_write;
    assign request_read_to = select_read_to;
  end

  // BANK INPUT REGISTER
  // The payload is loaded in every cycle and only the enables are reset, because
  // an idle cycle selects all zeros and the macro ignores its inputs without an enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_write <= 1'b0;
      sram_read_to <= '0;
    end else begin
      sram_write <= request_write;
      sram_read_to <= request_read_to;
    end
  end

  always_ff @(posedge clk) begin
    sram_address <= {request_channel, request_address[8:1]};
    sram_half <= request_address[0];
    sram_data <= request_data;
  end

  // SRAM
  tifb_sram_1024x64 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .write      (sram_write),
    .read       (|sram_read_to),
    .address    (sram_address),
    .write_data ({4'd0, sram_data, 4'd0, sram_data}),
    .bit_mask   ({4'd0, {28{sram_half}}, 4'd0, {28{~sram_half}}}),
    .read_data  (sram_read_data)
  );

  // READ TAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_read_to <= '0;
    end else begin
      access_read_to <= sram_read_to;
    end
  end

  always_ff @(posedge clk) begin
    access_half <= sram_half;
  end

  // CAPTURE AT THE DATA PINS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_to <= '0;
    end else begin
      capture_to <= access_read_to;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= access_half ? sram_read_data[59:32] : sram_read_data[27:0];
  end

  // RETURN RETIMING
  if (RETIME_STAGES > 0) begin : g_return_stage
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        return_to <= '0;
      end else begin
        return_to <= capture_to;
      end
    end

    always_ff @(posedge clk) begin
      return_data <= capture_data;
    end
  end else begin : g_return_direct
    assign return_to = capture_to;
    assign return_data = capture_data;
  end

endmodule
