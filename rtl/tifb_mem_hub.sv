// Bank arbiters, bank ports and read return select of the shared cell store.
module tifb_mem_hub #(
  parameter int RETIME_STAGES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // WRITE PORTS
  input  logic [3:0]       wr_req,
  input  logic [3:0][12:0] wr_addr,
  input  logic [3:0][27:0] wr_data,
  output logic [3:0]       wr_gnt,

  // READ PORTS
  input  logic [3:0]       rd_req,
  input  logic [3:0][12:0] rd_addr,
  output logic [3:0]       rd_gnt,
  output logic [3:0]       rd_ret_valid,
  output logic [3:0][27:0] rd_ret_data
);

  // Grant to rd_ret_valid, in clk cycles. Any retiming is added to every bank alike.
  /* verilator lint_off UNUSEDPARAM */
  localparam int READ_RETURN = 4 + 2 * RETIME_STAGES;
  /* verilator lint_on UNUSEDPARAM */

  logic [7:0][8:0]   port_address;
  logic [15:0][7:0]  bank_grant;
  logic [7:0][15:0]  port_grant;
  logic [15:0][3:0]  bank_return_to;
  logic [15:0][27:0] bank_return_data;
  logic [3:0]        return_valid;
  logic [3:0][27:0]  return_data;

  // PORT ORDER
  for (genvar channel = 0; channel < 4; channel++) begin : g_port
    assign port_address[2 * channel] = wr_addr[channel][12:4];
    assign port_address[2 * channel + 1] = rd_addr[channel][12:4];
  end

  // BANKS
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    logic [7:0] request;

    for (genvar channel = 0; channel < 4; channel++) begin : g_request
      assign request[2 * channel] = wr_req[channel] & (wr_addr[channel][3:0] == bank);
      assign request[2 * channel + 1] = rd_req[channel] & (rd_addr[channel][3:0] == bank);
    end

    tifb_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request),
      .grant   (bank_grant[bank])
    );

    tifb_bank_port #(
      .RETIME_STAGES (RETIME_STAGES)
    ) u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .grant        (bank_grant[bank]),
      .port_address (port_address),
      .write_data   (wr_data),
      .return_to    (bank_return_to[bank]),
      .return_data  (bank_return_data[bank])
    );
  end

  // GRANTS BACK TO THE PORTS
  for (genvar port = 0; port < 8; port++) begin : g_port_grant
    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign port_grant[port][bank] = bank_grant[bank][port];
    end
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_grant
    assign wr_gnt[channel] = |port_grant[2 * channel];
    assign rd_gnt[channel] = |port_grant[2 * channel + 1];
  end

  // RETURN SELECT
  // A read port is granted at most once a cycle, so at most one bank returns to a channel.
  for (genvar channel = 0; channel < 4; channel++) begin : g_return
    logic [15:0] hit;
    logic [27:0] data;

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign hit[bank] = bank_return_to[bank][channel];
    end

    always_comb begin
      data = '0;
      for (int bank = 0; bank < 16; bank++) begin
        if (hit[bank]) begin
          data = data | bank_return_data[bank];
        end
      end
    end

    assign return_valid[channel] = |hit;
    assign return_data[channel] = data;
  end

  // RETURN REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ret_valid <= '0;
      rd_ret_data <= '0;
    end else begin
      rd_ret_valid <= return_valid;
      rd_ret_data <= return_data;
    end
  end

endmodule
