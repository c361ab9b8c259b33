// Request registers, bank arbiters, bank ports and read return select of the four channels' cell store.
module tifb_mem_hub #(
  parameter int RETIME_STAGES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // WRITE PORTS
  input  logic [3:0]       wr_issue,
  input  logic [3:0][12:0] wr_addr,
  input  logic [3:0][27:0] wr_data,
  output logic [3:0]       wr_gnt,       // registered, the cycle after the grant

  // READ PORTS
  input  logic [3:0]       rd_issue,
  input  logic [3:0][12:0] rd_addr,
  output logic [3:0]       rd_gnt,       // registered, the cycle after the grant
  output logic [3:0]       rd_ret_valid,
  output logic [3:0][27:0] rd_ret_data
);

  // Grant to rd_ret_valid, in clk cycles. Any retiming is added to every bank alike.
  /* verilator lint_off UNUSEDPARAM */
  localparam int READ_RETURN = 4 + 2 * RETIME_STAGES;
  /* verilator lint_on UNUSEDPARAM */

  // First bank of each band of the floorplan: S holds 0 to 7, N 8 to 13, W 14 and 15
  localparam int BAND_N_FIRST = 8;
  localparam int BAND_W_FIRST = 14;

  logic [7:0]        port_issue;
  logic [7:0][12:0]  issue_addr;
  logic [7:0]        port_valid;
  logic [7:0][12:0]  port_addr;
  logic [3:0][27:0]  port_data;
  logic [7:0][8:0]   port_address;
  logic [15:0][7:0]  bank_request;
  logic [15:0][7:0]  bank_grant;
  logic [7:0][15:0]  port_grant;
  logic [7:0]        port_granted;
  logic [15:0][3:0]  bank_return_to;
  logic [15:0][27:0] bank_return_data;
  logic [3:0][15:0]  return_hits;
  logic [3:0]        return_valid;
  logic [3:0][27:0]  return_data;

  // PORT ORDER
  for (genvar channel = 0; channel < 4; channel++) begin : g_port
    assign port_issue[2 * channel] = wr_issue[channel];
    assign port_issue[2 * channel + 1] = rd_issue[channel];
    assign issue_addr[2 * channel] = wr_addr[channel];
    assign issue_addr[2 * channel + 1] = rd_addr[channel];
  end

  // REQUEST REGISTERS
  // A generator issues only after it has seen the registered grant of its previous
  // request, so an issue always finds its register empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= '0;
    end else begin
      port_valid <= port_issue | (port_valid & ~port_granted);
    end
  end

  // The payload is only read while its valid bit is set, so it has no reset.
  always_ff @(posedge clk) begin
    for (int port = 0; port < 8; port++) begin
      if (port_issue[port]) begin
        port_addr[port] <= issue_addr[port];
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      if (wr_issue[channel]) begin
        port_data[channel] <= wr_data[channel];
      end
    end
  end

  for (genvar port = 0; port < 8; port++) begin : g_port_address
    assign port_address[port] = port_addr[port][12:4];
  end

  // BANKS
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    for (genvar port = 0; port < 8; port++) begin : g_request
      assign bank_request[bank][port] = port_valid[port] & (port_addr[port][3:0] == bank);
    end

    tifb_bank_arbiter u_arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (bank_request[bank]),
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
      .write_data   (port_data),
      .return_to    (bank_return_to[bank]),
      .return_data  (bank_return_data[bank])
    );
  end

  // GRANTS BACK TO THE PORTS
  for (genvar port = 0; port < 8; port++) begin : g_port_grant
    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign port_grant[port][bank] = bank_grant[bank][port];
    end
    assign port_granted[port] = |port_grant[port];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_gnt <= '0;
      rd_gnt <= '0;
    end else begin
      for (int channel = 0; channel < 4; channel++) begin
        wr_gnt[channel] <= port_granted[2 * channel];
        rd_gnt[channel] <= port_granted[2 * channel + 1];
      end
    end
  end

  // RETURN SELECT
  // Returns are merged in the band of their banks first, then across the three bands,
  // so one 28-bit bus per band and channel leaves each band.
  for (genvar channel = 0; channel < 4; channel++) begin : g_return
    logic [15:0] hit;
    logic        south_hit;
    logic        north_hit;
    logic        west_hit;
    logic [27:0] south_data;
    logic [27:0] north_data;
    logic [27:0] west_data;

    for (genvar bank = 0; bank < 16; bank++) begin : g_bank
      assign hit[bank] = bank_return_to[bank][channel];
    end

    assign return_hits[channel] = hit;

    // BAND S
    always_comb begin
      south_data = '0;
      for (int bank = 0; bank < BAND_N_FIRST; bank++) begin
        if (hit[bank]) begin
          south_data = south_data | bank_return_data[bank];
        end
      end
    end

    assign south_hit = |hit[BAND_N_FIRST-1:0];

    // BAND N
    always_comb begin
      north_data = '0;
      for (int bank = BAND_N_FIRST; bank < BAND_W_FIRST; bank++) begin
        if (hit[bank]) begin
          north_data = north_data | bank_return_data[bank];
        end
      end
    end

    assign north_hit = |hit[BAND_W_FIRST-1:BAND_N_FIRST];

    // BAND W
    always_comb begin
      west_data = '0;
      for (int bank = BAND_W_FIRST; bank < 16; bank++) begin
        if (hit[bank]) begin
          west_data = west_data | bank_return_data[bank];
        end
      end
    end

    assign west_hit = |hit[15:BAND_W_FIRST];

    // ACROSS THE BANDS
    assign return_valid[channel] = south_hit | north_hit | west_hit;
    assign return_data[channel] = south_data | north_data | west_data;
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

  // CHECKS
  // The wait counters feed only the assertions, so synthesis removes them.
  logic [7:0][2:0] port_wait;              // cycles held without a grant

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wait <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        port_wait[port] <= (port_valid[port] && !port_granted[port]) ? port_wait[port] + 3'd1 : 3'd0;
        assert (!(port_issue[port] && port_valid[port]))
          else $error("request issued while the port still holds one");
        assert (!port_valid[port] || port_granted[port] || (port_wait[port] != 3'd7))
          else $error("request not granted within 8 cycles");
      end
      for (int bank = 0; bank < 16; bank++) begin
        assert (((bank_request[bank] & (bank_request[bank] - 8'd1)) != '0) || (bank_grant[bank] == bank_request[bank]))
          else $error("request alone at its bank not granted in its cycle");
      end
      // two returns in one cycle would be ORed into one corrupted cell
      for (int channel = 0; channel < 4; channel++) begin
        assert ((return_hits[channel] & (return_hits[channel] - 16'd1)) == '0)
          else $error("two returns to one channel in one cycle");
      end
    end
  end

endmodule
