// Request registers per band, bank arbiters, bank ports and read returns of the four channels' cell store.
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
  localparam int READ_RETURN = 5 + 2 * RETIME_STAGES;
  /* verilator lint_on UNUSEDPARAM */

  // Bands of the floorplan: S holds banks 0 to 7, N 8 to 13, W 14 and 15
  localparam int BANDS = 3;
  localparam int BAND_N_FIRST = 8;
  localparam int BAND_W_FIRST = 14;

  function automatic int band_first(int band);
    return (band == 0) ? 0 : (band == 1) ? BAND_N_FIRST : BAND_W_FIRST;
  endfunction

  function automatic int band_last(int band);
    return (band == 0) ? BAND_N_FIRST - 1 : (band == 1) ? BAND_W_FIRST - 1 : 15;
  endfunction

  function automatic int band_of(int bank);
    return (bank < BAND_N_FIRST) ? 0 : (bank < BAND_W_FIRST) ? 1 : 2;
  endfunction

  logic [7:0]                  port_issue;
  logic [7:0][12:0]            issue_addr;
  logic [7:0][1:0]             issue_band;
  logic [BANDS-1:0][7:0]       band_held;          // request register valid
  logic [BANDS-1:0][7:0]       band_granted;
  logic [BANDS-1:0][7:0][8:0]  band_address;       // addr[12:4]
  logic [BANDS-1:0][3:0][27:0] band_write_data;
  logic [BANDS-1:0][3:0]       band_return_valid;
  logic [BANDS-1:0][3:0][27:0] band_return_data;
  logic [15:0][7:0]            bank_request;
  logic [15:0][7:0]            bank_grant;
  logic [15:0][3:0]            bank_return_to;
  logic [15:0][27:0]           bank_return_data;

  // PORT ORDER
  for (genvar channel = 0; channel < 4; channel++) begin : g_port
    assign port_issue[2 * channel] = wr_issue[channel];
    assign port_issue[2 * channel + 1] = rd_issue[channel];
    assign issue_addr[2 * channel] = wr_addr[channel];
    assign issue_addr[2 * channel + 1] = rd_addr[channel];
  end

  // BAND OF EACH ISSUE
  for (genvar port = 0; port < 8; port++) begin : g_issue_band
    assign issue_band[port] = (issue_addr[port][3:0] < 4'(BAND_N_FIRST)) ? 2'd0 :
                              (issue_addr[port][3:0] < 4'(BAND_W_FIRST)) ? 2'd1 : 2'd2;
  end

  // BANDS
  // Each band keeps its own copy of the eight request registers, loaded only by
  // issues to its banks, so the grant loop and the request broadcast stay on
  // its side of the bank rows. A port has one request in flight, so at most
  // one band holds it.
  for (genvar band = 0; band < BANDS; band++) begin : g_band
    localparam int FIRST = band_first(band);
    localparam int LAST = band_last(band);
    localparam int SELECT_BITS = $clog2(LAST - FIRST + 1);

    logic [7:0]                  issue_here;
    logic [7:0]                  held;
    logic [7:0][8:0]             held_word;
    logic [7:0][SELECT_BITS-1:0] held_bank;
    logic [3:0][27:0]            held_data;
    logic [7:0]                  granted;
    logic [3:0]                  return_valid;
    logic [3:0][27:0]            return_data;

    // REQUEST REGISTERS
    // A generator issues only after it has seen the registered grant of its
    // previous request, so an issue always finds its register empty.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        held <= '0;
      end else begin
        held <= issue_here | (held & ~granted);
      end
    end

    // The payload registers are declared one per port, so that synthesis
    // names them after this band and placement can find them. A band's first
    // bank is a multiple of 2 ** SELECT_BITS, so the low SELECT_BITS address
    // bits tell its banks apart and only they are kept.
    for (genvar port = 0; port < 8; port++) begin : g_port
      logic [8:0]             word;
      logic [SELECT_BITS-1:0] select;

      assign issue_here[port] = port_issue[port] && (issue_band[port] == band);

      always_ff @(posedge clk) begin
        if (issue_here[port]) begin
          word <= issue_addr[port][12:4];
          select <= issue_addr[port][SELECT_BITS-1:0];
        end
      end

      assign held_word[port] = word;
      assign held_bank[port] = select;
    end

    for (genvar channel = 0; channel < 4; channel++) begin : g_write
      logic [27:0] data;

      always_ff @(posedge clk) begin
        if (issue_here[2 * channel]) begin
          data <= wr_data[channel];
        end
      end

      assign held_data[channel] = data;
    end

    // REQUESTS TO THE BAND'S ARBITERS
    for (genvar bank = FIRST; bank <= LAST; bank++) begin : g_request
      localparam logic [SELECT_BITS-1:0] SELECT = SELECT_BITS'(bank);

      for (genvar port = 0; port < 8; port++) begin : g_port
        assign bank_request[bank][port] = held[port] && (held_bank[port] == SELECT);
      end
    end

    always_comb begin
      granted = '0;
      for (int bank = FIRST; bank <= LAST; bank++) begin
        granted = granted | bank_grant[bank];
      end
    end

    // RETURN REGISTERS
    // The merge is registered inside the band, because synthesis otherwise
    // spreads the OR over all 16 banks and raw bank outputs cross the bank
    // rows. Every bank passes through one of these, so the latency stays fixed.
    for (genvar channel = 0; channel < 4; channel++) begin : g_return
      logic [LAST-FIRST:0] hit;
      logic [27:0]         merged;
      logic                valid;
      logic [27:0]         data;

      for (genvar bank = FIRST; bank <= LAST; bank++) begin : g_hit
        assign hit[bank - FIRST] = bank_return_to[bank][channel];
      end

      always_comb begin
        merged = '0;
        for (int bank = FIRST; bank <= LAST; bank++) begin
          if (hit[bank - FIRST]) begin
            merged = merged | bank_return_data[bank];
          end
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= |hit;
        end
      end

      // zero without a hit, because the channel ORs the bands
      always_ff @(posedge clk) begin
        data <= merged;
      end

      assign return_valid[channel] = valid;
      assign return_data[channel] = data;
    end

    assign band_held[band] = held;
    assign band_granted[band] = granted;
    assign band_address[band] = held_word;
    assign band_write_data[band] = held_data;
    assign band_return_valid[band] = return_valid;
    assign band_return_data[band] = return_data;
  end

  // BANKS
  // Each bank takes its address and write data from its own band's registers.
  for (genvar bank = 0; bank < 16; bank++) begin : g_bank
    localparam int BAND = band_of(bank);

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
      .port_address (band_address[BAND]),
      .write_data   (band_write_data[BAND]),
      .return_to    (bank_return_to[bank]),
      .return_data  (bank_return_data[bank])
    );
  end

  // CHANNELS
  for (genvar channel = 0; channel < 4; channel++) begin : g_channel
    logic [BANDS-1:0]       write_granted;
    logic [BANDS-1:0]       read_granted;
    logic [BANDS-1:0]       band_valid;
    logic [BANDS-1:0][27:0] band_data;
    logic [27:0]            merged_data;
    logic                   write_grant;
    logic                   read_grant;
    logic                   return_valid;
    logic [27:0]            return_data;

    for (genvar band = 0; band < BANDS; band++) begin : g_by_band
      assign write_granted[band] = band_granted[band][2 * channel];
      assign read_granted[band] = band_granted[band][2 * channel + 1];
      assign band_valid[band] = band_return_valid[band][channel];
      assign band_data[band] = band_return_data[band][channel];
    end

    always_comb begin
      merged_data = '0;
      for (int band = 0; band < BANDS; band++) begin
        merged_data = merged_data | band_data[band];
      end
    end

    // GRANT AND RETURN REGISTERS
    // The band results are registered once more here, so that the wire across
    // the bank rows and the frame builder's output select take separate cycles.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_grant <= 1'b0;
        read_grant <= 1'b0;
        return_valid <= 1'b0;
        return_data <= '0;
      end else begin
        write_grant <= |write_granted;
        read_grant <= |read_granted;
        return_valid <= |band_valid;
        return_data <= merged_data;
      end
    end

    assign wr_gnt[channel] = write_grant;
    assign rd_gnt[channel] = read_grant;
    assign rd_ret_valid[channel] = return_valid;
    assign rd_ret_data[channel] = return_data;
  end

  // CHECKS
  // The wait counters feed only the assertions, so synthesis removes them.
  logic [7:0]            port_held;
  logic [7:0]            port_granted;
  logic [7:0][2:0]       port_wait;         // cycles held without a grant
  logic [7:0][BANDS-1:0] port_bands;        // bands holding the port's request
  logic [7:0][BANDS-1:0] port_band_grants;
  logic [3:0][15:0]      return_hits;
  logic [3:0][BANDS-1:0] return_bands;      // registered band results

  for (genvar port = 0; port < 8; port++) begin : g_check_port
    for (genvar band = 0; band < BANDS; band++) begin : g_by_band
      assign port_bands[port][band] = band_held[band][port];
      assign port_band_grants[port][band] = band_granted[band][port];
    end
    assign port_held[port] = |port_bands[port];
    assign port_granted[port] = |port_band_grants[port];
  end

  for (genvar channel = 0; channel < 4; channel++) begin : g_check_channel
    for (genvar bank = 0; bank < 16; bank++) begin : g_by_bank
      assign return_hits[channel][bank] = bank_return_to[bank][channel];
    end
    for (genvar band = 0; band < BANDS; band++) begin : g_by_band
      assign return_bands[channel][band] = band_return_valid[band][channel];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wait <= '0;
    end else begin
      for (int port = 0; port < 8; port++) begin
        port_wait[port] <= (port_held[port] && !port_granted[port]) ? port_wait[port] + 3'd1 : 3'd0;
        assert (!(port_issue[port] && port_held[port]))
          else $error("request issued while the port still holds one");
        assert ((port_bands[port] & (port_bands[port] - 1'b1)) == '0)
          else $error("request held in two bands");
        assert (!port_held[port] || port_granted[port] || (port_wait[port] != 3'd7))
          else $error("request not granted within 8 cycles");
      end
      for (int bank = 0; bank < 16; bank++) begin
        assert (((bank_request[bank] & (bank_request[bank] - 8'd1)) != '0) || (bank_grant[bank] == bank_request[bank]))
          else $error("request alone at its bank not granted in its cycle");
      end
      // two returns in one cycle would be ORed into one corrupted cell
      for (int channel = 0; channel < 4; channel++) begin
        assert ((return_hits[channel] & (return_hits[channel] - 16'd1)) == '0)
          else $error("two bank returns to one channel in one cycle");
        assert ((return_bands[channel] & (return_bands[channel] - 1'b1)) == '0)
          else $error("two band returns to one channel in one cycle");
      end
    end
  end

endmodule
