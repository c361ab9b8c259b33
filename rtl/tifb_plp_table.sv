// Shadow and active PLP table, frame parameters, commits and status registers of one channel.
module tifb_plp_table
  import tifb_pkg::*;
#(
  parameter int PLP_DEPTH = 6
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,

  // register bus
  input  logic                          cfg_select,
  input  logic                          cfg_write,
  input  logic                          cfg_read,
  input  logic [7:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_error,

  // commit handshake with the frame builder
  output logic                          commit_pending,
  output logic                          commit_stop,      // pending commit clears run
  input  logic                          commit_load,
  output logic                          commit_done,

  // active frame parameters
  output logic                          run,
  output logic [2:0]                    p2_log2,
  output logic [14:0]                   p2_cells,
  output logic [11:0]                   data_symbols,
  output logic [14:0]                   data_cells,
  output logic [14:0]                   closing_cells,
  output logic [14:0]                   closing_data_cells,
  output logic [14:0]                   l1_cells,
  output logic [21:0]                   aux_start,
  output logic [14:0]                   aux_cells,

  // active PLP table
  output logic [PLP_DEPTH-1:0][1:0]     plp_state,
  output logic [PLP_DEPTH-1:0][2:0]     plp_fec_blocks,
  output logic [PLP_DEPTH-1:0][1:0]     plp_frames_m1,
  output logic [PLP_DEPTH-1:0][12:0]    plp_base,
  output logic [PLP_DEPTH-1:0][1:0]     plp_modulation,
  output logic [PLP_DEPTH-1:0]          plp_long,
  output logic [PLP_DEPTH-1:0][1:0]     plp_fec_max_m1,
  output logic [PLP_DEPTH-1:0]          plp_enabled,      // pulse, off to new
  input  logic [PLP_DEPTH-1:0]          plp_activate,
  input  logic [PLP_DEPTH-1:0]          plp_retire,

  // status sources
  input  logic                          running,
  input  logic [PLP_DEPTH-1:0]          block_stored,
  input  logic [PLP_DEPTH-1:0]          block_open,
  input  logic                          drop_input,
  input  logic                          drop_frame,
  input  logic                          fec_error,
  input  logic                          filler,
  input  logic                          l1_error,
  input  logic                          frame_started,
  input  logic                          order_error,
  input  logic                          overflow
);

  // REGISTER DECODE

  logic        access;
  logic        write_access;
  logic [3:0]  entry;
  logic        entry_present;
  logic        hit_control;
  logic        hit_frame;
  logic        hit_status;
  logic        hit_plp_cfg;
  logic        hit_plp_state;
  logic        hit_id;
  logic        mapped;
  logic        read_only;

  assign access        = cfg_select && (cfg_write || cfg_read);
  assign write_access  = cfg_select && cfg_write;
  assign entry         = cfg_addr[3:0];
  assign entry_present = {28'd0, entry} < PLP_DEPTH;
  assign hit_control   = cfg_addr == 8'h00;
  assign hit_frame     = (cfg_addr >= 8'h01) && (cfg_addr <= 8'h09);
  assign hit_status    = (cfg_addr >= 8'h10) && (cfg_addr <= 8'h15);
  assign hit_plp_cfg   = (cfg_addr[7:4] == 4'h2) && entry_present;
  assign hit_plp_state = (cfg_addr[7:4] == 4'h3) && entry_present;
  assign hit_id        = cfg_addr == 8'hFF;
  assign mapped        = hit_control || hit_frame || hit_status || hit_plp_cfg || hit_plp_state || hit_id;
  assign read_only     = hit_status || hit_plp_state || hit_id;

  logic write_ok;
  logic clear;

  assign write_ok = write_access && mapped && !read_only;
  assign clear    = write_ok && hit_control && cfg_wdata[2];

  // SHADOW REGISTERS

  logic                    run_shadow;
  logic [2:0]              p2_log2_shadow;
  logic [14:0]             p2_cells_shadow;
  logic [11:0]             data_symbols_shadow;
  logic [14:0]             data_cells_shadow;
  logic [14:0]             closing_cells_shadow;
  logic [14:0]             closing_data_shadow;
  logic [14:0]             l1_cells_shadow;
  logic [21:0]             aux_start_shadow;
  logic [14:0]             aux_cells_shadow;
  logic [28:0]             plp_shadow [PLP_DEPTH];
  logic                    shadow_clk;

  // The shadow copy changes only on ring writes, so its clock is gated by the write. The gate
  // is also open during reset, so that a reset that starts low at power-up still reaches
  // these flops in simulation, where an asynchronous reset acts only on an edge.
  logic shadow_enable_clock;

  assign shadow_enable_clock = write_ok || !rst_n;

  tifb_clkgate u_shadow_gate (
    .clk         (clk),
    .enable      (shadow_enable_clock),
    .test_enable (test_mode),
    .gclk        (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_shadow           <= 1'b0;
      p2_log2_shadow       <= '0;
      p2_cells_shadow      <= '0;
      data_symbols_shadow  <= '0;
      data_cells_shadow    <= '0;
      closing_cells_shadow <= '0;
      closing_data_shadow  <= '0;
      l1_cells_shadow      <= '0;
      aux_start_shadow     <= '0;
      aux_cells_shadow     <= '0;
      for (int p = 0; p < PLP_DEPTH; p++) begin
        plp_shadow[p] <= '0;
      end
    end else if (write_ok) begin
      case (cfg_addr)
        8'h00:   run_shadow           <= cfg_wdata[0];
        8'h01:   p2_log2_shadow       <= cfg_wdata[2:0];
        8'h02:   p2_cells_shadow      <= cfg_wdata[14:0];
        8'h03:   data_symbols_shadow  <= cfg_wdata[11:0];
        8'h04:   data_cells_shadow    <= cfg_wdata[14:0];
        8'h05:   closing_cells_shadow <= cfg_wdata[14:0];
        8'h06:   closing_data_shadow  <= cfg_wdata[14:0];
        8'h07:   l1_cells_shadow      <= cfg_wdata[14:0];
        8'h08:   aux_start_shadow     <= cfg_wdata[21:0];
        8'h09:   aux_cells_shadow     <= cfg_wdata[14:0];
        default: ;
      endcase
      if (hit_plp_cfg) begin
        for (int p = 0; p < PLP_DEPTH; p++) begin
          if (entry[2:0] == p[2:0]) begin
            plp_shadow[p] <= {cfg_wdata[28:16], 3'b000, cfg_wdata[12:0]};
          end
        end
      end
    end
  end

  // COMMIT CHECKS

  // The checks are registered every cycle and used only when neither the shadow copy nor a
  // PLP state changed in the cycle before, so a load never uses a stale result.
  logic [PLP_DEPTH-1:0]    shadow_enable;
  logic [PLP_DEPTH-1:0]    entry_bad;
  logic [PLP_DEPTH-1:0]    change_bad;
  logic [PLP_DEPTH-1:0]    order_bad;
  logic [PLP_DEPTH-1:0]    type1_seen;
  logic [14:0]             p2_mask;
  logic [14:0]             l1_per_p2;
  logic                    frame_ok;
  logic                    commit_ok;
  logic                    commit_ok_q;
  logic                    check_current_q;

  logic [1:0]              state [PLP_DEPTH];

  assign p2_mask   = (15'd1 << p2_log2_shadow) - 15'd1;
  assign l1_per_p2 = l1_cells_shadow >> p2_log2_shadow;
  assign frame_ok  = (p2_log2_shadow <= 3'd4)
                  && ((l1_cells_shadow & p2_mask) == 15'd0)
                  && (l1_per_p2 <= p2_cells_shadow)
                  && (data_symbols_shadow != 12'd0)
                  && (data_cells_shadow != 15'd0)
                  && (closing_data_shadow <= closing_cells_shadow);

  always_comb begin
    for (int p = 0; p < PLP_DEPTH; p++) begin
      logic        plp_type_high;
      logic [1:0]  modulation;
      logic        fec_long;
      logic [1:0]  fec_max_m1;
      logic [2:0]  fec_blocks;
      logic [12:0] base;
      logic [12:0] region_last_cell;
      logic        region_bad;

      plp_type_high    = plp_shadow[p][2];
      modulation       = plp_shadow[p][4:3];
      fec_long         = plp_shadow[p][5];
      fec_max_m1       = plp_shadow[p][7:6];
      fec_blocks       = plp_shadow[p][10:8];
      base             = plp_shadow[p][28:16];
      region_last_cell = region_last(modulation, fec_long, fec_max_m1);
      shadow_enable[p] = plp_shadow[p][0];

      // The region ends above 8,192 when base + N - 1 exceeds 8,191, that is base > ~(N - 1).
      // A zero last cell marks a geometry that never fits.
      region_bad = (region_last_cell == 13'd0) || (base > ~region_last_cell);

      entry_bad[p] = shadow_enable[p]
                  && (plp_type_high
                   || (fec_blocks > {1'b0, fec_max_m1} + 3'd1)
                   || region_bad
                   || (state[p] == PLP_DRAINING));

      change_bad[p] = (state[p] != PLP_OFF)
                   && ((base != plp_base[p])
                    || (modulation != plp_modulation[p])
                    || (fec_long != plp_long[p])
                    || (fec_max_m1 != plp_fec_max_m1[p])
                    || (plp_shadow[p][12:11] != plp_frames_m1[p]));
    end

    // A common PLP after an enabled type-1 PLP breaks the slot order
    for (int p = 0; p < PLP_DEPTH; p++) begin
      if (p == 0) begin
        type1_seen[p] = 1'b0;
      end else begin
        type1_seen[p] = type1_seen[p-1] || (shadow_enable[p-1] && (plp_shadow[p-1][2:1] == 2'd1));
      end
      order_bad[p] = type1_seen[p] && shadow_enable[p] && (plp_shadow[p][2:1] == 2'd0);
    end
  end

  assign commit_ok = frame_ok && (entry_bad == '0) && (change_bad == '0) && (order_bad == '0);

  // COMMIT LOAD

  logic                 pending;
  logic                 load_now;
  logic                 load_accept;
  logic                 state_changed;
  logic                 config_error;

  assign load_now      = commit_load && pending && check_current_q;
  assign load_accept   = load_now && commit_ok_q;
  assign state_changed = (plp_activate != '0) || (plp_retire != '0);

  assign commit_pending = pending;
  assign commit_stop    = !run_shadow;
  assign commit_done    = load_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_ok_q     <= 1'b0;
      check_current_q <= 1'b0;
      pending         <= 1'b0;
    end else begin
      commit_ok_q     <= commit_ok;
      check_current_q <= !write_ok && !state_changed && !load_now;
      if (write_ok && hit_control && cfg_wdata[1]) begin
        pending <= 1'b1;
      end else if (load_now) begin
        pending <= 1'b0;
      end
    end
  end

  // ACTIVE COPY

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run                <= 1'b0;
      p2_log2            <= '0;
      p2_cells           <= '0;
      data_symbols       <= '0;
      data_cells         <= '0;
      closing_cells      <= '0;
      closing_data_cells <= '0;
      l1_cells           <= '0;
      aux_start          <= '0;
      aux_cells          <= '0;
    end else if (load_accept) begin
      run                <= run_shadow;
      p2_log2            <= p2_log2_shadow;
      p2_cells           <= p2_cells_shadow;
      data_symbols       <= data_symbols_shadow;
      data_cells         <= data_cells_shadow;
      closing_cells      <= closing_cells_shadow;
      closing_data_cells <= closing_data_shadow;
      l1_cells           <= l1_cells_shadow;
      aux_start          <= aux_start_shadow;
      aux_cells          <= aux_cells_shadow;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plp_enabled <= '0;
      for (int p = 0; p < PLP_DEPTH; p++) begin
        state[p]             <= PLP_OFF;
        plp_modulation[p]    <= '0;
        plp_long[p]          <= 1'b0;
        plp_fec_max_m1[p]    <= '0;
        plp_fec_blocks[p]    <= '0;
        plp_frames_m1[p]     <= '0;
        plp_base[p]          <= '0;
      end
    end else begin
      plp_enabled <= '0;
      for (int p = 0; p < PLP_DEPTH; p++) begin
        if (load_accept) begin
          plp_modulation[p]    <= plp_shadow[p][4:3];
          plp_long[p]          <= plp_shadow[p][5];
          plp_fec_max_m1[p]    <= plp_shadow[p][7:6];
          plp_fec_blocks[p]    <= plp_shadow[p][10:8];
          plp_frames_m1[p]     <= plp_shadow[p][12:11];
          plp_base[p]          <= plp_shadow[p][28:16];
          if (plp_shadow[p][0] && (state[p] == PLP_OFF)) begin
            state[p]       <= PLP_NEW;
            plp_enabled[p] <= 1'b1;
          end else if (!plp_shadow[p][0] && ((state[p] == PLP_NEW) || (state[p] == PLP_ACTIVE))) begin
            state[p] <= PLP_DRAINING;
          end
        end else if (plp_activate[p] && (state[p] == PLP_NEW)) begin
          state[p] <= PLP_ACTIVE;
        end else if (plp_retire[p] && (state[p] == PLP_DRAINING)) begin
          state[p] <= PLP_OFF;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PLP_DEPTH; p++) begin
      plp_state[p] = state[p];
    end
  end

  // STATUS

  logic        order_flag;
  logic        overflow_flag;
  logic        l1_flag;
  logic [15:0] drops;
  logic [15:0] fec_errors;
  logic [15:0] fillers;
  logic [15:0] l1_errors;
  logic [15:0] frames;

  logic        order_flag_next;
  logic        overflow_flag_next;
  logic        l1_flag_next;
  logic [15:0] drops_next;
  logic [15:0] fec_errors_next;
  logic [15:0] fillers_next;
  logic [15:0] l1_errors_next;
  logic [15:0] frames_next;
  logic [16:0] drops_sum;

  assign config_error = load_now && !commit_ok_q;
  assign drops_sum    = {1'b0, drops} + {16'd0, drop_input} + {16'd0, drop_frame};

  // Events are counted before a clear in the same cycle, so the clear wins.
  always_comb begin
    order_flag_next    = order_flag || order_error;
    overflow_flag_next = overflow_flag || overflow;
    l1_flag_next       = l1_flag || l1_error;
    drops_next         = drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
    fec_errors_next    = fec_errors + {15'd0, fec_error && (fec_errors != 16'hFFFF)};
    fillers_next       = fillers + {15'd0, filler && (fillers != 16'hFFFF)};
    l1_errors_next     = l1_errors + {15'd0, l1_error && (l1_errors != 16'hFFFF)};
    frames_next        = frames + {15'd0, frame_started};
    if (clear) begin
      order_flag_next    = 1'b0;
      overflow_flag_next = 1'b0;
      l1_flag_next       = 1'b0;
      drops_next         = '0;
      fec_errors_next    = '0;
      fillers_next       = '0;
      l1_errors_next     = '0;
      frames_next        = '0;
    end
  end

  logic config_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_flag   <= 1'b0;
      order_flag    <= 1'b0;
      overflow_flag <= 1'b0;
      l1_flag       <= 1'b0;
      drops         <= '0;
      fec_errors    <= '0;
      fillers       <= '0;
      l1_errors     <= '0;
      frames        <= '0;
    end else begin
      config_flag   <= (config_flag || config_error) && !clear;
      order_flag    <= order_flag_next;
      overflow_flag <= overflow_flag_next;
      l1_flag       <= l1_flag_next;
      drops         <= drops_next;
      fec_errors    <= fec_errors_next;
      fillers       <= fillers_next;
      l1_errors     <= l1_errors_next;
      frames        <= frames_next;
    end
  end

  // READ MUX

  logic [31:0] read_value;
  logic        config_flag_view;

  assign config_flag_view = (config_flag || config_error) && !clear;

  always_comb begin
    read_value = '0;
    unique casez (cfg_addr)
      8'h00:   read_value = {29'd0, 1'b0, pending, run_shadow};
      8'h01:   read_value = {29'd0, p2_log2_shadow};
      8'h02:   read_value = {17'd0, p2_cells_shadow};
      8'h03:   read_value = {20'd0, data_symbols_shadow};
      8'h04:   read_value = {17'd0, data_cells_shadow};
      8'h05:   read_value = {17'd0, closing_cells_shadow};
      8'h06:   read_value = {17'd0, closing_data_shadow};
      8'h07:   read_value = {17'd0, l1_cells_shadow};
      8'h08:   read_value = {10'd0, aux_start_shadow};
      8'h09:   read_value = {17'd0, aux_cells_shadow};
      8'h10:   read_value = {26'd0, l1_flag_next, overflow_flag_next, config_flag_view, order_flag_next,
                             pending, running};
      8'h11:   read_value = {16'd0, drops_next};
      8'h12:   read_value = {16'd0, fec_errors_next};
      8'h13:   read_value = {16'd0, fillers_next};
      8'h14:   read_value = {16'd0, l1_errors_next};
      8'h15:   read_value = {16'd0, frames_next};
      8'hFF:   read_value = {CHANNEL_ID, 8'd0, 8'(PLP_DEPTH)};
      default: begin
        for (int p = 0; p < PLP_DEPTH; p++) begin
          if (hit_plp_cfg && (entry[2:0] == p[2:0])) begin
            read_value = {3'd0, plp_shadow[p]};
          end
          if (hit_plp_state && (entry[2:0] == p[2:0])) begin
            read_value = {28'd0, block_open[p], block_stored[p], state[p]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_error <= access && (!mapped || (cfg_write && read_only));
      if (cfg_select && cfg_read) begin
        cfg_rdata <= mapped ? read_value : 32'd0;
      end
    end
  end

endmodule
