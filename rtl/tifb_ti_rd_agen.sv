// Read side of the time interleaver: per-PLP reader contexts, skipped ranks and frame shares.
module tifb_ti_rd_agen
  import tifb_pkg::*;
#(
  parameter int PLP_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // active table
  input  logic [PLP_DEPTH-1:0][12:0]    plp_base,
  input  logic [PLP_DEPTH-1:0][1:0]     plp_modulation,
  input  logic [PLP_DEPTH-1:0]          plp_long,
  input  logic [PLP_DEPTH-1:0][1:0]     plp_fec_max_m1,
  input  logic [PLP_DEPTH-1:0][1:0]     plp_frames_m1,

  // stored block taken at an interleaving-frame start
  input  logic                          take_valid,
  input  logic [2:0]                    take_plp,
  input  logic [12:0]                   take_stride,
  input  logic [2:0]                    take_blocks,

  // frame shares
  input  logic [PLP_DEPTH-1:0][1:0]     frame_phase,
  input  logic                          frame_begin,
  output logic                          sum_done,
  output logic [13:0]                   frame_plp_cells,
  output logic                          idle,

  // read issue
  input  logic                          read_allow,
  output logic                          read_issue,
  output logic [12:0]                   rd_addr,
  input  logic                          rd_gnt,       // registered, the cycle after the grant

  // position for the writer
  output logic [PLP_DEPTH-1:0][12:0]    read_rank,
  output logic [PLP_DEPTH-1:0][12:0]    read_stride,
  output logic [PLP_DEPTH-1:0]          read_done
);

  // READER CONTEXTS

  logic        ctx_done [PLP_DEPTH];       // no unread cell stored
  logic [12:0] ctx_rank [PLP_DEPTH];
  logic [12:0] ctx_cell [PLP_DEPTH];       // cell index at the rank
  logic [12:0] ctx_addr [PLP_DEPTH];
  logic [12:0] ctx_stride [PLP_DEPTH];
  logic [2:0]  ctx_blocks [PLP_DEPTH];     // FEC blocks of the block

  always_comb begin
    for (int p = 0; p < PLP_DEPTH; p++) begin
      read_rank[p]   = ctx_rank[p];
      read_stride[p] = ctx_stride[p];
      read_done[p] = ctx_done[p];
    end
  end

  // CONTROL

  typedef enum logic [2:0] {
    READER_IDLE,
    READER_SUM,
    READER_NEXT,
    READER_LOAD,
    READER_WALK
  } reader_state_t;

  reader_state_t reader_state;
  logic [2:0]    cur;
  logic          cur_last;

  assign cur_last = {29'd0, cur} == PLP_DEPTH - 1;

  // Share of the current PLP in this frame. Frame k of an interleaving frame carries one
  // cell more while k < W mod P_I.
  logic [12:0] cur_share;
  logic        cur_final;
  logic        cur_done;
  logic [1:0]  cur_phase;
  logic [1:0]  cur_frames_m1;
  logic [14:0] cur_division;

  logic [1:0]  cur_modulation;
  logic        cur_long;
  logic [1:0]  cur_fec_max_m1;
  logic [2:0]  cur_blocks;

  // Entry selected first so that one table serves every PLP
  always_comb begin
    cur_done       = 1'b1;
    cur_phase      = '0;
    cur_frames_m1  = '0;
    cur_modulation = '0;
    cur_long       = 1'b0;
    cur_fec_max_m1 = '0;
    cur_blocks     = '0;
    for (int p = 0; p < PLP_DEPTH; p++) begin
      if (cur == p[2:0]) begin
        cur_done       = ctx_done[p];
        cur_phase      = frame_phase[p];
        cur_frames_m1  = plp_frames_m1[p];
        cur_modulation = plp_modulation[p];
        cur_long       = plp_long[p];
        cur_fec_max_m1 = plp_fec_max_m1[p];
        cur_blocks     = ctx_blocks[p];
      end
    end
  end

  assign cur_final    = cur_phase == cur_frames_m1;
  assign cur_division = block_share(cur_modulation, cur_long, cur_blocks, cur_frames_m1);
  assign cur_share    = cur_done ? 13'd0 : cur_division[14:2] + {12'd0, cur_phase < cur_division[1:0]};

  // WORKING CONTEXT

  logic [12:0] work_rank;
  logic [12:0] work_cell;
  logic [12:0] work_addr;
  logic [12:0] work_stride;
  logic [12:0] work_cells;
  logic        work_final;                 // last frame of the interleaving frame
  logic [12:0] work_frame_left;
  logic [12:0] work_base;
  logic [12:0] work_rows;
  logic [12:0] work_last;

  // RANK STEP

  logic [12:0] step_rank;
  logic [13:0] step_cell_sum;
  logic [13:0] step_cell_wrap;
  logic [13:0] step_addr_sum;
  logic [13:0] step_addr_wrap;
  logic [12:0] step_cell;
  logic [12:0] step_addr;
  logic        step_at_last;
  logic        rank_real;
  logic        walking;
  logic        read_pending;               // issued, its grant not yet seen
  logic        granted;
  logic        skip;

  assign step_rank      = work_rank + 13'd1;
  assign step_at_last   = step_rank == work_last;
  assign step_cell_sum  = {1'b0, work_cell} + {1'b0, work_rows};
  assign step_cell_wrap = step_cell_sum - {1'b0, work_last};
  assign step_addr_sum  = {1'b0, work_addr} + {1'b0, work_stride};
  assign step_addr_wrap = step_addr_sum - {1'b0, work_last};
  assign step_cell      = step_at_last ? work_last
                        : step_cell_wrap[13] ? step_cell_sum[12:0] : step_cell_wrap[12:0];
  assign step_addr      = step_at_last ? work_last
                        : step_addr_wrap[13] ? step_addr_sum[12:0] : step_addr_wrap[12:0];

  assign rank_real  = work_cell < work_cells;
  assign walking    = (reader_state == READER_WALK) && (work_frame_left != 13'd0);
  assign granted    = rd_gnt;
  assign skip       = walking && !read_pending && !rank_real;
  assign read_issue = walking && !read_pending && rank_real && read_allow;

  // SEQUENCE

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reader_state    <= READER_IDLE;
      cur             <= '0;
      sum_done        <= 1'b0;
      frame_plp_cells <= '0;
    end else begin
      sum_done <= 1'b0;
      case (reader_state)
        READER_IDLE: begin
          if (frame_begin) begin
            reader_state    <= READER_SUM;
            cur             <= '0;
            frame_plp_cells <= '0;
          end
        end
        READER_SUM: begin
          frame_plp_cells <= frame_plp_cells + {1'b0, cur_share};
          if (cur_last) begin
            reader_state <= READER_NEXT;
            cur          <= '0;
            sum_done     <= 1'b1;
          end else begin
            cur <= cur + 3'd1;
          end
        end
        READER_NEXT: begin
          if (cur_share != 13'd0) begin
            reader_state <= READER_LOAD;
          end else if (cur_last) begin
            reader_state <= READER_IDLE;
          end else begin
            cur <= cur + 3'd1;
          end
        end
        READER_LOAD: begin
          reader_state <= READER_WALK;
        end
        default: begin
          if ((work_frame_left == 13'd0) && !read_pending) begin
            if (cur_last) begin
              reader_state <= READER_IDLE;
            end else begin
              reader_state <= READER_NEXT;
              cur          <= cur + 3'd1;
            end
          end
        end
      endcase
    end
  end

  assign idle = (reader_state == READER_IDLE) && !read_pending;

  // READ REQUEST

  // The request goes straight into its register in the hub. The next one waits for the
  // registered grant, so the rank and address have stepped before it is issued.
  assign rd_addr = work_base + work_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else if (read_issue) begin
      read_pending <= 1'b1;
    end else if (rd_gnt) begin
      read_pending <= 1'b0;
    end
  end

  // CONTEXT UPDATES

  // The rank advances when the registered grant arrives, never at the request, because the
  // writer of the next TI-block may use a place as soon as its rank has passed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_rank       <= '0;
      work_cell       <= '0;
      work_addr       <= '0;
      work_stride     <= '0;
      work_cells      <= '0;
      work_final      <= 1'b0;
      work_frame_left <= '0;
      work_base       <= '0;
      work_rows       <= '0;
      work_last       <= '0;
      for (int p = 0; p < PLP_DEPTH; p++) begin
        ctx_done[p]       <= 1'b1;
        ctx_rank[p]       <= '0;
        ctx_cell[p]       <= '0;
        ctx_addr[p]       <= '0;
        ctx_stride[p]     <= '0;
        ctx_blocks[p]     <= '0;
      end
    end else begin
      if (take_valid) begin
        for (int p = 0; p < PLP_DEPTH; p++) begin
          if (take_plp == p[2:0]) begin
            ctx_done[p]      <= take_blocks == 3'd0;
            ctx_rank[p]      <= '0;
            ctx_cell[p]      <= '0;
            ctx_addr[p]      <= '0;
            ctx_stride[p]    <= take_stride;
            ctx_blocks[p]    <= take_blocks;
          end
        end
      end

      if (reader_state == READER_LOAD) begin
        work_cells <= block_cells(cur_modulation, cur_long, cur_blocks);
        work_rows  <= ti_rows(cur_modulation, cur_long);
        work_last  <= region_last(cur_modulation, cur_long, cur_fec_max_m1);
        for (int p = 0; p < PLP_DEPTH; p++) begin
          if (cur == p[2:0]) begin
            work_rank       <= ctx_rank[p];
            work_cell       <= ctx_cell[p];
            work_addr       <= ctx_addr[p];
            work_stride     <= ctx_stride[p];
            work_frame_left <= cur_share;
            work_final      <= cur_final;
            work_base       <= plp_base[p];
          end
        end
      end

      if (skip || granted) begin
        work_rank <= step_rank;
        work_cell <= step_cell;
        work_addr <= step_addr;
        for (int p = 0; p < PLP_DEPTH; p++) begin
          if (cur == p[2:0]) begin
            ctx_rank[p] <= step_rank;
            ctx_cell[p] <= step_cell;
            ctx_addr[p] <= step_addr;
          end
        end
      end

      // the block is read out with the last cell of its last frame
      if (granted) begin
        work_frame_left <= work_frame_left - 13'd1;
        for (int p = 0; p < PLP_DEPTH; p++) begin
          if (cur == p[2:0]) begin
            ctx_done[p] <= work_final && (work_frame_left == 13'd1);
          end
        end
      end
    end
  end

endmodule
