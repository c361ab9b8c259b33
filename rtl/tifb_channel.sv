// One channel of the time interleaver and frame builder.
module tifb_channel
  import tifb_pkg::*;
#(
  parameter int PLP_DEPTH = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // cell input
  input  logic        cell_valid,
  input  logic [31:0] cell_data,
  output logic        cell_ready,

  // L1 stream
  input  logic        l1_valid,
  input  logic [31:0] l1_data,
  output logic        l1_ready,

  // output
  output logic        out_valid,
  output logic [27:0] out_data,
  output logic        out_frame_start,
  output logic        out_symbol_start,
  input  logic        out_ready,

  // memory hub write port
  output logic        wr_issue,
  output logic [12:0] wr_addr,
  output logic [27:0] wr_data,
  input  logic        wr_gnt,

  // memory hub read port
  output logic        rd_issue,
  output logic [12:0] rd_addr,
  input  logic        rd_gnt,
  input  logic        rd_ret_valid,
  input  logic [27:0] rd_ret_data,

  // register bus
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic        cfg_read,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error
);

  // INPUT HEADS

  logic        cell_head_valid;
  logic [31:0] cell_head_data;
  logic        cell_head_pop;
  logic        l1_head_valid;
  logic [31:0] l1_head_data;
  logic        l1_head_pop;

  tifb_cell_in u_cell_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .cell_valid      (cell_valid),
    .cell_data       (cell_data),
    .cell_ready      (cell_ready),
    .l1_valid        (l1_valid),
    .l1_data         (l1_data),
    .l1_ready        (l1_ready),
    .cell_head_valid (cell_head_valid),
    .cell_head_data  (cell_head_data),
    .cell_head_pop   (cell_head_pop),
    .l1_head_valid   (l1_head_valid),
    .l1_head_data    (l1_head_data),
    .l1_head_pop     (l1_head_pop)
  );

  // TABLE

  logic                       commit_pending;
  logic                       commit_stop;
  logic                       commit_load;
  logic                       commit_done;
  logic                       run;
  logic [2:0]                 p2_log2;
  logic [14:0]                p2_cells;
  logic [11:0]                data_symbols;
  logic [14:0]                data_cells;
  logic [14:0]                closing_cells;
  logic [14:0]                closing_data_cells;
  logic [14:0]                l1_cells;
  logic [21:0]                aux_start;
  logic [14:0]                aux_cells;
  logic [PLP_DEPTH-1:0][1:0]  plp_state;
  logic [PLP_DEPTH-1:0][2:0]  plp_fec_blocks;
  logic [PLP_DEPTH-1:0][1:0]  plp_frames_m1;
  logic [PLP_DEPTH-1:0][12:0] plp_base;
  logic [PLP_DEPTH-1:0][1:0]  plp_modulation;
  logic [PLP_DEPTH-1:0]       plp_long;
  logic [PLP_DEPTH-1:0][1:0]  plp_fec_max_m1;
  logic [PLP_DEPTH-1:0]       plp_enabled;
  logic [PLP_DEPTH-1:0]       plp_activate;
  logic [PLP_DEPTH-1:0]       plp_retire;
  logic [PLP_DEPTH-1:0]       block_stored;
  logic [PLP_DEPTH-1:0]       block_open;

  logic                       running;
  logic                       drop_input;
  logic                       drop_frame;
  logic                       fec_error;
  logic                       filler;
  logic                       l1_error;
  logic                       frame_started;
  logic                       order_error;
  logic                       overflow;

  tifb_plp_table #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_plp_table (
    .clk                (clk),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .cfg_select         (cfg_select),
    .cfg_write          (cfg_write),
    .cfg_read           (cfg_read),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error),
    .commit_pending     (commit_pending),
    .commit_stop        (commit_stop),
    .commit_load        (commit_load),
    .commit_done        (commit_done),
    .run                (run),
    .p2_log2            (p2_log2),
    .p2_cells           (p2_cells),
    .data_symbols       (data_symbols),
    .data_cells         (data_cells),
    .closing_cells      (closing_cells),
    .closing_data_cells (closing_data_cells),
    .l1_cells           (l1_cells),
    .aux_start          (aux_start),
    .aux_cells          (aux_cells),
    .plp_state          (plp_state),
    .plp_fec_blocks     (plp_fec_blocks),
    .plp_frames_m1      (plp_frames_m1),
    .plp_base           (plp_base),
    .plp_modulation     (plp_modulation),
    .plp_long           (plp_long),
    .plp_fec_max_m1     (plp_fec_max_m1),
    .plp_enabled        (plp_enabled),
    .plp_activate       (plp_activate),
    .plp_retire         (plp_retire),
    .running            (running),
    .block_stored       (block_stored),
    .block_open         (block_open),
    .drop_input         (drop_input),
    .drop_frame         (drop_frame),
    .fec_error          (fec_error),
    .filler             (filler),
    .l1_error           (l1_error),
    .frame_started      (frame_started),
    .order_error        (order_error),
    .overflow           (overflow)
  );

  // WRITER

  logic                       cmd_valid;
  logic [2:0]                 cmd_plp;
  logic                       cmd_take;
  logic                       cmd_latch;
  logic [2:0]                 cmd_fec_blocks;
  logic                       cmd_ack;
  logic                       enables_pending;
  logic                       take_valid;
  logic [2:0]                 take_plp;
  logic [12:0]                take_stride;
  logic [2:0]                 take_blocks;
  logic [PLP_DEPTH-1:0][12:0] read_rank;
  logic [PLP_DEPTH-1:0][12:0] read_stride;
  logic [PLP_DEPTH-1:0]       read_done;
  logic                       frame_blocked;
  logic [PLP_DEPTH-1:0][1:0]  block_state;
  logic                       closing_busy;

  tifb_ti_wr_agen #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_wr_agen (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (cell_head_valid),
    .head_data       (cell_head_data),
    .head_pop        (cell_head_pop),
    .plp_state       (plp_state),
    .plp_fec_blocks  (plp_fec_blocks),
    .plp_base        (plp_base),
    .plp_modulation  (plp_modulation),
    .plp_long        (plp_long),
    .plp_fec_max_m1  (plp_fec_max_m1),
    .plp_enabled     (plp_enabled),
    .cmd_valid       (cmd_valid),
    .cmd_plp         (cmd_plp),
    .cmd_take        (cmd_take),
    .cmd_latch       (cmd_latch),
    .cmd_fec_blocks  (cmd_fec_blocks),
    .cmd_ack         (cmd_ack),
    .enables_pending (enables_pending),
    .take_valid      (take_valid),
    .take_plp        (take_plp),
    .take_stride     (take_stride),
    .take_blocks     (take_blocks),
    .read_rank       (read_rank),
    .read_stride     (read_stride),
    .read_done       (read_done),
    .frame_blocked   (frame_blocked),
    .block_state     (block_state),
    .closing_busy    (closing_busy),
    .wr_issue        (wr_issue),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .wr_gnt          (wr_gnt),
    .drop            (drop_input),
    .fec_error       (fec_error),
    .filler          (filler),
    .order_error     (order_error)
  );

  always_comb begin
    for (int p = 0; p < PLP_DEPTH; p++) begin
      block_open[p]   = block_state[p] == BLOCK_OPEN;
      block_stored[p] = (block_state[p] == BLOCK_CLOSING) || (block_state[p] == BLOCK_COMPLETE) || !read_done[p];
    end
  end

  // READER

  logic [PLP_DEPTH-1:0][1:0]  frame_phase;
  logic                       frame_begin;
  logic                       sum_done;
  logic [13:0]                frame_plp_cells;
  logic                       reader_idle;
  logic                       read_allow;
  logic                       read_issue;

  tifb_ti_rd_agen #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_rd_agen (
    .clk             (clk),
    .rst_n           (rst_n),
    .plp_base        (plp_base),
    .plp_modulation  (plp_modulation),
    .plp_long        (plp_long),
    .plp_fec_max_m1  (plp_fec_max_m1),
    .plp_frames_m1   (plp_frames_m1),
    .take_valid      (take_valid),
    .take_plp        (take_plp),
    .take_stride     (take_stride),
    .take_blocks     (take_blocks),
    .frame_phase     (frame_phase),
    .frame_begin     (frame_begin),
    .sum_done        (sum_done),
    .frame_plp_cells (frame_plp_cells),
    .idle            (reader_idle),
    .read_allow      (read_allow),
    .read_issue      (read_issue),
    .rd_addr         (rd_addr),
    .rd_gnt          (rd_gnt),
    .read_rank       (read_rank),
    .read_stride     (read_stride),
    .read_done       (read_done)
  );

  assign rd_issue = read_issue;

  // FRAME BUILDER

  tifb_frame_builder #(
    .PLP_DEPTH (PLP_DEPTH)
  ) u_frame_builder (
    .clk                (clk),
    .rst_n              (rst_n),
    .l1_head_valid      (l1_head_valid),
    .l1_head_data       (l1_head_data),
    .l1_head_pop        (l1_head_pop),
    .out_valid          (out_valid),
    .out_data           (out_data),
    .out_frame_start    (out_frame_start),
    .out_symbol_start   (out_symbol_start),
    .out_ready          (out_ready),
    .run                (run),
    .p2_log2            (p2_log2),
    .p2_cells           (p2_cells),
    .data_symbols       (data_symbols),
    .data_cells         (data_cells),
    .closing_cells      (closing_cells),
    .closing_data_cells (closing_data_cells),
    .l1_cells           (l1_cells),
    .aux_start          (aux_start),
    .aux_cells          (aux_cells),
    .plp_state          (plp_state),
    .plp_fec_blocks     (plp_fec_blocks),
    .plp_frames_m1      (plp_frames_m1),
    .plp_activate       (plp_activate),
    .plp_retire         (plp_retire),
    .commit_pending     (commit_pending),
    .commit_stop        (commit_stop),
    .commit_load        (commit_load),
    .commit_done        (commit_done),
    .cmd_valid          (cmd_valid),
    .cmd_plp            (cmd_plp),
    .cmd_take           (cmd_take),
    .cmd_latch          (cmd_latch),
    .cmd_fec_blocks     (cmd_fec_blocks),
    .cmd_ack            (cmd_ack),
    .enables_pending    (enables_pending),
    .block_state        (block_state),
    .closing_busy       (closing_busy),
    .frame_blocked      (frame_blocked),
    .frame_phase        (frame_phase),
    .frame_begin        (frame_begin),
    .sum_done           (sum_done),
    .frame_plp_cells    (frame_plp_cells),
    .reader_idle        (reader_idle),
    .read_done          (read_done),
    .read_allow         (read_allow),
    .read_issue         (read_issue),
    .rd_gnt             (rd_gnt),
    .rd_ret_valid       (rd_ret_valid),
    .rd_ret_data        (rd_ret_data),
    .running            (running),
    .frame_started      (frame_started),
    .l1_error           (l1_error),
    .drop_frame         (drop_frame),
    .overflow           (overflow)
  );

endmodule
