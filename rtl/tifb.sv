// Four-channel DVB-T2 time interleaver and frame builder.
module tifb #(
  parameter int PLP_DEPTH = 4,
  parameter int RING_NODE_ID = 1
) (
  input  logic        clk_core,
  input  logic        clk_ring,
  input  logic        rst_core_n,
  input  logic        rst_ring_n,

  // CHANNEL 0
  input  logic        ch0_cell_valid,
  input  logic [31:0] ch0_cell_data,
  output logic        ch0_cell_ready,
  input  logic        ch0_l1_valid,
  input  logic [31:0] ch0_l1_data,
  output logic        ch0_l1_ready,
  output logic        ch0_out_valid,
  output logic [27:0] ch0_out_data,
  output logic        ch0_out_frame_start,
  output logic        ch0_out_symbol_start,
  input  logic        ch0_out_ready,

  // CHANNEL 1
  input  logic        ch1_cell_valid,
  input  logic [31:0] ch1_cell_data,
  output logic        ch1_cell_ready,
  input  logic        ch1_l1_valid,
  input  logic [31:0] ch1_l1_data,
  output logic        ch1_l1_ready,
  output logic        ch1_out_valid,
  output logic [27:0] ch1_out_data,
  output logic        ch1_out_frame_start,
  output logic        ch1_out_symbol_start,
  input  logic        ch1_out_ready,

  // CHANNEL 2
  input  logic        ch2_cell_valid,
  input  logic [31:0] ch2_cell_data,
  output logic        ch2_cell_ready,
  input  logic        ch2_l1_valid,
  input  logic [31:0] ch2_l1_data,
  output logic        ch2_l1_ready,
  output logic        ch2_out_valid,
  output logic [27:0] ch2_out_data,
  output logic        ch2_out_frame_start,
  output logic        ch2_out_symbol_start,
  input  logic        ch2_out_ready,

  // CHANNEL 3
  input  logic        ch3_cell_valid,
  input  logic [31:0] ch3_cell_data,
  output logic        ch3_cell_ready,
  input  logic        ch3_l1_valid,
  input  logic [31:0] ch3_l1_data,
  output logic        ch3_l1_ready,
  output logic        ch3_out_valid,
  output logic [27:0] ch3_out_data,
  output logic        ch3_out_frame_start,
  output logic        ch3_out_symbol_start,
  input  logic        ch3_out_ready,

  // REGISTER RING
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_in_ready,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  input  logic        ring_out_ready,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,        // connected by scan insertion
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  logic             core_rst_n;
  logic             ring_rst_n;

  logic [3:0]       wr_issue;
  logic [3:0][12:0] wr_addr;
  logic [3:0][27:0] wr_data;
  logic [3:0]       wr_gnt;
  logic [3:0]       rd_issue;
  logic [3:0][12:0] rd_addr;
  logic [3:0]       rd_gnt;
  logic [3:0]       rd_ret_valid;
  logic [3:0][27:0] rd_ret_data;

  logic [3:0]       cfg_select;
  logic             cfg_write;
  logic             cfg_read;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0]       cfg_error;

  logic             reg_req;
  logic             reg_write;
  logic [15:0]      reg_addr;
  logic [31:0]      reg_wdata;
  logic             reg_ack;
  logic [31:0]      reg_rdata;
  logic             reg_error;

  // RESETS
  tifb_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  tifb_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // CHANNEL 0
  tifb_channel #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_channel0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cell_valid       (ch0_cell_valid),
    .cell_data        (ch0_cell_data),
    .cell_ready       (ch0_cell_ready),
    .l1_valid         (ch0_l1_valid),
    .l1_data          (ch0_l1_data),
    .l1_ready         (ch0_l1_ready),
    .out_valid        (ch0_out_valid),
    .out_data         (ch0_out_data),
    .out_frame_start  (ch0_out_frame_start),
    .out_symbol_start (ch0_out_symbol_start),
    .out_ready        (ch0_out_ready),
    .wr_issue         (wr_issue[0]),
    .wr_addr          (wr_addr[0]),
    .wr_data          (wr_data[0]),
    .wr_gnt           (wr_gnt[0]),
    .rd_issue         (rd_issue[0]),
    .rd_addr          (rd_addr[0]),
    .rd_gnt           (rd_gnt[0]),
    .rd_ret_valid     (rd_ret_valid[0]),
    .rd_ret_data      (rd_ret_data[0]),
    .cfg_select       (cfg_select[0]),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[0]),
    .cfg_error        (cfg_error[0])
  );

  // CHANNEL 1
  tifb_channel #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_channel1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cell_valid       (ch1_cell_valid),
    .cell_data        (ch1_cell_data),
    .cell_ready       (ch1_cell_ready),
    .l1_valid         (ch1_l1_valid),
    .l1_data          (ch1_l1_data),
    .l1_ready         (ch1_l1_ready),
    .out_valid        (ch1_out_valid),
    .out_data         (ch1_out_data),
    .out_frame_start  (ch1_out_frame_start),
    .out_symbol_start (ch1_out_symbol_start),
    .out_ready        (ch1_out_ready),
    .wr_issue         (wr_issue[1]),
    .wr_addr          (wr_addr[1]),
    .wr_data          (wr_data[1]),
    .wr_gnt           (wr_gnt[1]),
    .rd_issue         (rd_issue[1]),
    .rd_addr          (rd_addr[1]),
    .rd_gnt           (rd_gnt[1]),
    .rd_ret_valid     (rd_ret_valid[1]),
    .rd_ret_data      (rd_ret_data[1]),
    .cfg_select       (cfg_select[1]),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[1]),
    .cfg_error        (cfg_error[1])
  );

  // CHANNEL 2
  tifb_channel #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_channel2 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cell_valid       (ch2_cell_valid),
    .cell_data        (ch2_cell_data),
    .cell_ready       (ch2_cell_ready),
    .l1_valid         (ch2_l1_valid),
    .l1_data          (ch2_l1_data),
    .l1_ready         (ch2_l1_ready),
    .out_valid        (ch2_out_valid),
    .out_data         (ch2_out_data),
    .out_frame_start  (ch2_out_frame_start),
    .out_symbol_start (ch2_out_symbol_start),
    .out_ready        (ch2_out_ready),
    .wr_issue         (wr_issue[2]),
    .wr_addr          (wr_addr[2]),
    .wr_data          (wr_data[2]),
    .wr_gnt           (wr_gnt[2]),
    .rd_issue         (rd_issue[2]),
    .rd_addr          (rd_addr[2]),
    .rd_gnt           (rd_gnt[2]),
    .rd_ret_valid     (rd_ret_valid[2]),
    .rd_ret_data      (rd_ret_data[2]),
    .cfg_select       (cfg_select[2]),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[2]),
    .cfg_error        (cfg_error[2])
  );

  // CHANNEL 3
  tifb_channel #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_channel3 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .test_mode        (test_mode),
    .cell_valid       (ch3_cell_valid),
    .cell_data        (ch3_cell_data),
    .cell_ready       (ch3_cell_ready),
    .l1_valid         (ch3_l1_valid),
    .l1_data          (ch3_l1_data),
    .l1_ready         (ch3_l1_ready),
    .out_valid        (ch3_out_valid),
    .out_data         (ch3_out_data),
    .out_frame_start  (ch3_out_frame_start),
    .out_symbol_start (ch3_out_symbol_start),
    .out_ready        (ch3_out_ready),
    .wr_issue         (wr_issue[3]),
    .wr_addr          (wr_addr[3]),
    .wr_data          (wr_data[3]),
    .wr_gnt           (wr_gnt[3]),
    .rd_issue         (rd_issue[3]),
    .rd_addr          (rd_addr[3]),
    .rd_gnt           (rd_gnt[3]),
    .rd_ret_valid     (rd_ret_valid[3]),
    .rd_ret_data      (rd_ret_data[3]),
    .cfg_select       (cfg_select[3]),
    .cfg_write        (cfg_write),
    .cfg_read         (cfg_read),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[3]),
    .cfg_error        (cfg_error[3])
  );

  // CELL STORE
  tifb_mem_hub u_mem_hub (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .wr_issue     (wr_issue),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .wr_gnt       (wr_gnt),
    .rd_issue     (rd_issue),
    .rd_addr      (rd_addr),
    .rd_gnt       (rd_gnt),
    .rd_ret_valid (rd_ret_valid),
    .rd_ret_data  (rd_ret_data)
  );

  // REGISTER RING
  tifb_ring_node #(
    .RING_NODE_ID (RING_NODE_ID)
  ) u_ring_node (
    .clk            (clk_ring),
    .rst_n          (ring_rst_n),
    .rst_core_n     (rst_core_n),
    .test_mode      (test_mode),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_ready  (ring_in_ready),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_ready (ring_out_ready),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  tifb_regs u_regs (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error),
    .cfg_select (cfg_select),
    .cfg_write  (cfg_write),
    .cfg_read   (cfg_read),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata),
    .cfg_error  (cfg_error)
  );

  // SCAN
  assign scan_out = '0;

endmodule
