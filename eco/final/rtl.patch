diff -ruN a/rtl/tifb_channel.sv b/rtl/tifb_channel.sv
--- a/rtl/tifb_channel.sv
+++ b/rtl/tifb_channel.sv
@@ -90,6 +90,7 @@
   logic [14:0]                l1_cells;
   logic [21:0]                aux_start;
   logic [14:0]                aux_cells;
+  logic [13:0]                sub_slices;
   logic [PLP_DEPTH-1:0][1:0]  plp_state;
   logic [PLP_DEPTH-1:0][2:0]  plp_fec_blocks;
   logic [PLP_DEPTH-1:0][1:0]  plp_frames_m1;
@@ -97,6 +98,7 @@
   logic [PLP_DEPTH-1:0][1:0]  plp_modulation;
   logic [PLP_DEPTH-1:0]       plp_long;
   logic [PLP_DEPTH-1:0][1:0]  plp_fec_max_m1;
+  logic [PLP_DEPTH-1:0]       plp_type2;
   logic [PLP_DEPTH-1:0]       plp_enabled;
   logic [PLP_DEPTH-1:0]       plp_activate;
   logic [PLP_DEPTH-1:0]       plp_retire;
@@ -112,6 +114,7 @@
   logic                       frame_started;
   logic                       order_error;
   logic                       overflow;
+  logic                       subslice_error;
 
   tifb_plp_table #(
     .PLP_DEPTH (PLP_DEPTH)
@@ -140,6 +143,7 @@
     .l1_cells           (l1_cells),
     .aux_start          (aux_start),
     .aux_cells          (aux_cells),
+    .sub_slices         (sub_slices),
     .plp_state          (plp_state),
     .plp_fec_blocks     (plp_fec_blocks),
     .plp_frames_m1      (plp_frames_m1),
@@ -147,6 +151,7 @@
     .plp_modulation     (plp_modulation),
     .plp_long           (plp_long),
     .plp_fec_max_m1     (plp_fec_max_m1),
+    .plp_type2          (plp_type2),
     .plp_enabled        (plp_enabled),
     .plp_activate       (plp_activate),
     .plp_retire         (plp_retire),
@@ -160,7 +165,8 @@
     .l1_error           (l1_error),
     .frame_started      (frame_started),
     .order_error        (order_error),
-    .overflow           (overflow)
+    .overflow           (overflow),
+    .subslice_error     (subslice_error)
   );
 
   // WRITER
@@ -252,6 +258,8 @@
     .plp_long        (plp_long),
     .plp_fec_max_m1  (plp_fec_max_m1),
     .plp_frames_m1   (plp_frames_m1),
+    .plp_type2       (plp_type2),
+    .sub_slices      (sub_slices),
     .take_valid      (take_valid),
     .take_plp        (take_plp),
     .take_stride     (take_stride),
@@ -261,6 +269,7 @@
     .sum_done        (sum_done),
     .frame_plp_cells (frame_plp_cells),
     .idle            (reader_idle),
+    .subslice_error  (subslice_error),
     .read_allow      (read_allow),
     .read_issue      (read_issue),
     .rd_addr         (rd_addr),
diff -ruN a/rtl/tifb_pkg.sv b/rtl/tifb_pkg.sv
--- a/rtl/tifb_pkg.sv
+++ b/rtl/tifb_pkg.sv
@@ -18,6 +18,7 @@
   localparam logic [27:0] CELL_ZERO  = 28'h0000000;
 
   localparam logic [15:0] CHANNEL_ID = 16'h7F1B;
+  localparam logic [7:0]  REVISION   = 8'd1;
 
   // Rows of the TI-block, a fifth of the FEC block
   function automatic logic [12:0] ti_rows(input logic [1:0] modulation, input logic fec_long);
diff -ruN a/rtl/tifb_plp_table.sv b/rtl/tifb_plp_table.sv
--- a/rtl/tifb_plp_table.sv
+++ b/rtl/tifb_plp_table.sv
@@ -34,6 +34,7 @@
   output logic [14:0]                   l1_cells,
   output logic [21:0]                   aux_start,
   output logic [14:0]                   aux_cells,
+  output logic [13:0]                   sub_slices,
 
   // active PLP table
   output logic [PLP_DEPTH-1:0][1:0]     plp_state,
@@ -43,6 +44,7 @@
   output logic [PLP_DEPTH-1:0][1:0]     plp_modulation,
   output logic [PLP_DEPTH-1:0]          plp_long,
   output logic [PLP_DEPTH-1:0][1:0]     plp_fec_max_m1,
+  output logic [PLP_DEPTH-1:0]          plp_type2,
   output logic [PLP_DEPTH-1:0]          plp_enabled,      // pulse, off to new
   input  logic [PLP_DEPTH-1:0]          plp_activate,
   input  logic [PLP_DEPTH-1:0]          plp_retire,
@@ -58,7 +60,8 @@
   input  logic                          l1_error,
   input  logic                          frame_started,
   input  logic                          order_error,
-  input  logic                          overflow
+  input  logic                          overflow,
+  input  logic                          subslice_error
 );
 
   // REGISTER DECODE
@@ -81,7 +84,7 @@
   assign entry         = cfg_addr[3:0];
   assign entry_present = {28'd0, entry} < PLP_DEPTH;
   assign hit_control   = cfg_addr == 8'h00;
-  assign hit_frame     = (cfg_addr >= 8'h01) && (cfg_addr <= 8'h09);
+  assign hit_frame     = (cfg_addr >= 8'h01) && (cfg_addr <= 8'h0A);
   assign hit_status    = (cfg_addr >= 8'h10) && (cfg_addr <= 8'h15);
   assign hit_plp_cfg   = (cfg_addr[7:4] == 4'h2) && entry_present;
   assign hit_plp_state = (cfg_addr[7:4] == 4'h3) && entry_present;
@@ -107,6 +110,7 @@
   logic [14:0]             l1_cells_shadow;
   logic [21:0]             aux_start_shadow;
   logic [14:0]             aux_cells_shadow;
+  logic [12:0]             sub_slices_shadow;      // N_SUB - 1
   logic [28:0]             plp_shadow [PLP_DEPTH];
   logic                    shadow_clk;
 
@@ -136,6 +140,7 @@
       l1_cells_shadow      <= '0;
       aux_start_shadow     <= '0;
       aux_cells_shadow     <= '0;
+      sub_slices_shadow    <= '0;
       for (int p = 0; p < PLP_DEPTH; p++) begin
         plp_shadow[p] <= '0;
       end
@@ -151,6 +156,7 @@
         8'h07:   l1_cells_shadow      <= cfg_wdata[14:0];
         8'h08:   aux_start_shadow     <= cfg_wdata[21:0];
         8'h09:   aux_cells_shadow     <= cfg_wdata[14:0];
+        8'h0A:   sub_slices_shadow    <= cfg_wdata[12:0];
         default: ;
       endcase
       if (hit_plp_cfg) begin
@@ -192,7 +198,8 @@
 
   always_comb begin
     for (int p = 0; p < PLP_DEPTH; p++) begin
-      logic        plp_type_high;
+      logic        type_reserved;
+      logic        type2;
       logic [1:0]  modulation;
       logic        fec_long;
       logic [1:0]  fec_max_m1;
@@ -201,7 +208,8 @@
       logic [12:0] region_last_cell;
       logic        region_bad;
 
-      plp_type_high    = plp_shadow[p][2];
+      type_reserved    = plp_shadow[p][2:1] == 2'd3;
+      type2            = plp_shadow[p][2:1] == 2'd2;
       modulation       = plp_shadow[p][4:3];
       fec_long         = plp_shadow[p][5];
       fec_max_m1       = plp_shadow[p][7:6];
@@ -215,7 +223,7 @@
       region_bad = (region_last_cell == 13'd0) || (base > ~region_last_cell);
 
       entry_bad[p] = shadow_enable[p]
-                  && (plp_type_high
+                  && (type_reserved
                    || (fec_blocks > {1'b0, fec_max_m1} + 3'd1)
                    || region_bad
                    || (state[p] == PLP_DRAINING));
@@ -225,7 +233,8 @@
                     || (modulation != plp_modulation[p])
                     || (fec_long != plp_long[p])
                     || (fec_max_m1 != plp_fec_max_m1[p])
-                    || (plp_shadow[p][12:11] != plp_frames_m1[p]));
+                    || (plp_shadow[p][12:11] != plp_frames_m1[p])
+                    || (type2 != plp_type2[p]));
     end
 
     // A common PLP after an enabled type-1 PLP breaks the slot order
@@ -287,6 +296,7 @@
       l1_cells           <= '0;
       aux_start          <= '0;
       aux_cells          <= '0;
+      sub_slices         <= 14'd1;
     end else if (load_accept) begin
       run                <= run_shadow;
       p2_log2            <= p2_log2_shadow;
@@ -298,6 +308,7 @@
       l1_cells           <= l1_cells_shadow;
       aux_start          <= aux_start_shadow;
       aux_cells          <= aux_cells_shadow;
+      sub_slices         <= {1'b0, sub_slices_shadow} + 14'd1;
     end
   end
 
@@ -312,6 +323,7 @@
         plp_fec_blocks[p]    <= '0;
         plp_frames_m1[p]     <= '0;
         plp_base[p]          <= '0;
+        plp_type2[p]         <= 1'b0;
       end
     end else begin
       plp_enabled <= '0;
@@ -323,6 +335,7 @@
           plp_fec_blocks[p]    <= plp_shadow[p][10:8];
           plp_frames_m1[p]     <= plp_shadow[p][12:11];
           plp_base[p]          <= plp_shadow[p][28:16];
+          plp_type2[p]         <= plp_shadow[p][2:1] == 2'd2;
           if (plp_shadow[p][0] && (state[p] == PLP_OFF)) begin
             state[p]       <= PLP_NEW;
             plp_enabled[p] <= 1'b1;
@@ -349,6 +362,7 @@
   logic        order_flag;
   logic        overflow_flag;
   logic        l1_flag;
+  logic        subslice_flag;
   logic [15:0] drops;
   logic [15:0] fec_errors;
   logic [15:0] fillers;
@@ -358,6 +372,7 @@
   logic        order_flag_next;
   logic        overflow_flag_next;
   logic        l1_flag_next;
+  logic        subslice_flag_next;
   logic [15:0] drops_next;
   logic [15:0] fec_errors_next;
   logic [15:0] fillers_next;
@@ -373,6 +388,7 @@
     order_flag_next    = order_flag || order_error;
     overflow_flag_next = overflow_flag || overflow;
     l1_flag_next       = l1_flag || l1_error;
+    subslice_flag_next = subslice_flag || subslice_error;
     drops_next         = drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
     fec_errors_next    = fec_errors + {15'd0, fec_error && (fec_errors != 16'hFFFF)};
     fillers_next       = fillers + {15'd0, filler && (fillers != 16'hFFFF)};
@@ -382,6 +398,7 @@
       order_flag_next    = 1'b0;
       overflow_flag_next = 1'b0;
       l1_flag_next       = 1'b0;
+      subslice_flag_next = 1'b0;
       drops_next         = '0;
       fec_errors_next    = '0;
       fillers_next       = '0;
@@ -398,6 +415,7 @@
       order_flag    <= 1'b0;
       overflow_flag <= 1'b0;
       l1_flag       <= 1'b0;
+      subslice_flag <= 1'b0;
       drops         <= '0;
       fec_errors    <= '0;
       fillers       <= '0;
@@ -408,6 +426,7 @@
       order_flag    <= order_flag_next;
       overflow_flag <= overflow_flag_next;
       l1_flag       <= l1_flag_next;
+      subslice_flag <= subslice_flag_next;
       drops         <= drops_next;
       fec_errors    <= fec_errors_next;
       fillers       <= fillers_next;
@@ -436,14 +455,15 @@
       8'h07:   read_value = {17'd0, l1_cells_shadow};
       8'h08:   read_value = {10'd0, aux_start_shadow};
       8'h09:   read_value = {17'd0, aux_cells_shadow};
-      8'h10:   read_value = {26'd0, l1_flag_next, overflow_flag_next, config_flag_view, order_flag_next,
+      8'h0A:   read_value = {19'd0, sub_slices_shadow};
+      8'h10:   read_value = {25'd0, subslice_flag_next, l1_flag_next, overflow_flag_next, config_flag_view, order_flag_next,
                              pending, running};
       8'h11:   read_value = {16'd0, drops_next};
       8'h12:   read_value = {16'd0, fec_errors_next};
       8'h13:   read_value = {16'd0, fillers_next};
       8'h14:   read_value = {16'd0, l1_errors_next};
       8'h15:   read_value = {16'd0, frames_next};
-      8'hFF:   read_value = {CHANNEL_ID, 8'd0, 8'(PLP_DEPTH)};
+      8'hFF:   read_value = {CHANNEL_ID, REVISION, 8'(PLP_DEPTH)};
       default: begin
         for (int p = 0; p < PLP_DEPTH; p++) begin
           if (hit_plp_cfg && (entry[2:0] == p[2:0])) begin
diff -ruN a/rtl/tifb_ti_rd_agen.sv b/rtl/tifb_ti_rd_agen.sv
--- a/rtl/tifb_ti_rd_agen.sv
+++ b/rtl/tifb_ti_rd_agen.sv
@@ -1,4 +1,4 @@
-// Read side of the time interleaver: per-PLP reader contexts, skipped ranks and frame shares.
+// Read side of the time interleaver: per-PLP reader contexts, skipped ranks, frame shares and sub-slices.
 module tifb_ti_rd_agen
   import tifb_pkg::*;
 #(
@@ -13,6 +13,8 @@
   input  logic [PLP_DEPTH-1:0]          plp_long,
   input  logic [PLP_DEPTH-1:0][1:0]     plp_fec_max_m1,
   input  logic [PLP_DEPTH-1:0][1:0]     plp_frames_m1,
+  input  logic [PLP_DEPTH-1:0]          plp_type2,
+  input  logic [13:0]                   sub_slices,
 
   // stored block taken at an interleaving-frame start
   input  logic                          take_valid,
@@ -26,6 +28,7 @@
   output logic                          sum_done,
   output logic [13:0]                   frame_plp_cells,
   output logic                          idle,
+  output logic                          subslice_error,
 
   // read issue
   input  logic                          read_allow,
@@ -47,6 +50,7 @@
   logic [12:0] ctx_addr [PLP_DEPTH];
   logic [12:0] ctx_stride [PLP_DEPTH];
   logic [2:0]  ctx_blocks [PLP_DEPTH];     // FEC blocks of the block
+  logic [12:0] ctx_left [PLP_DEPTH];       // cells of the frame's share still to read
 
   always_comb begin
     for (int p = 0; p < PLP_DEPTH; p++) begin
@@ -61,56 +65,132 @@
   typedef enum logic [2:0] {
     READER_IDLE,
     READER_SUM,
-    READER_NEXT,
+    READER_PICK,
     READER_LOAD,
     READER_WALK
   } reader_state_t;
 
   reader_state_t reader_state;
   logic [2:0]    cur;
-  logic          cur_last;
-
-  assign cur_last = {29'd0, cur} == PLP_DEPTH - 1;
-
-  // Share of the current PLP in this frame. Frame k of an interleaving frame carries one
-  // cell more while k < W mod P_I.
-  logic [12:0] cur_share;
-  logic        cur_final;
-  logic        cur_done;
-  logic [1:0]  cur_phase;
-  logic [1:0]  cur_frames_m1;
-  logic [14:0] cur_division;
-
-  logic [1:0]  cur_modulation;
-  logic        cur_long;
-  logic [1:0]  cur_fec_max_m1;
-  logic [2:0]  cur_blocks;
+  logic          cur_valid;                // cur holds the PLP being read
+  logic [2:0]    next_plp;                 // also the entry summed at the frame start
+  logic          next_last;
+  logic          next_other;               // another PLP has cells left
+
+  assign next_last = {29'd0, next_plp} == PLP_DEPTH - 1;
+
+  // Entry looked up in the table: the one summed, else the one read next
+  logic [12:0] look_share;
+  logic        look_final;
+  logic        look_done;
+  logic [1:0]  look_phase;
+  logic [1:0]  look_frames_m1;
+  logic [14:0] look_division;
+
+  logic [1:0]  look_modulation;
+  logic        look_long;
+  logic [1:0]  look_fec_max_m1;
+  logic [2:0]  look_blocks;
 
   // Entry selected first so that one table serves every PLP
   always_comb begin
-    cur_done       = 1'b1;
-    cur_phase      = '0;
-    cur_frames_m1  = '0;
-    cur_modulation = '0;
-    cur_long       = 1'b0;
-    cur_fec_max_m1 = '0;
-    cur_blocks     = '0;
+    look_done       = 1'b1;
+    look_phase      = '0;
+    look_frames_m1  = '0;
+    look_modulation = '0;
+    look_long       = 1'b0;
+    look_fec_max_m1 = '0;
+    look_blocks     = '0;
     for (int p = 0; p < PLP_DEPTH; p++) begin
+      if (next_plp == p[2:0]) begin
+        look_done       = ctx_done[p];
+        look_phase      = frame_phase[p];
+        look_frames_m1  = plp_frames_m1[p];
+        look_modulation = plp_modulation[p];
+        look_long       = plp_long[p];
+        look_fec_max_m1 = plp_fec_max_m1[p];
+        look_blocks     = ctx_blocks[p];
+      end
+    end
+  end
+
+  // Share in this frame. Frame k of an interleaving frame carries one cell more while
+  // k < W mod P_I.
+  assign look_final    = look_phase == look_frames_m1;
+  assign look_division = block_share(look_modulation, look_long, look_blocks, look_frames_m1);
+  assign look_share    = look_done ? 13'd0 : look_division[14:2] + {12'd0, look_phase < look_division[1:0]};
+
+  // NEXT SEGMENT
+
+  // Common and type-1 PLPs are read whole in ascending index, then the type-2 PLPs one
+  // sub-slice at a time, in rounds of ascending index. The choice is registered while the
+  // current segment is read, so a move to another PLP costs no cycle. Only the current
+  // PLP's context changes meanwhile, and it is never the one chosen.
+  logic [PLP_DEPTH-1:0] left_other;
+  logic                 first_found;
+  logic [2:0]           first_plp;
+  logic                 lowest_found;
+  logic [2:0]           lowest_plp;
+  logic                 above_found;
+  logic [2:0]           above_plp;
+  logic                 cur_type2;
+  logic                 pick_found;
+  logic [2:0]           pick_plp;
+
+  always_comb begin
+    first_found  = 1'b0;
+    first_plp    = '0;
+    lowest_found = 1'b0;
+    lowest_plp   = '0;
+    above_found  = 1'b0;
+    above_plp    = '0;
+    cur_type2    = 1'b0;
+    for (int p = PLP_DEPTH - 1; p >= 0; p--) begin
+      left_other[p] = (ctx_left[p] != 13'd0) && !(cur_valid && (cur == p[2:0]));
+      if (left_other[p] && !plp_type2[p]) begin
+        first_found = 1'b1;
+        first_plp   = p[2:0];
+      end
+      if (left_other[p] && plp_type2[p]) begin
+        lowest_found = 1'b1;
+        lowest_plp   = p[2:0];
+        if (p[2:0] > cur) begin
+          above_found = 1'b1;
+          above_plp   = p[2:0];
+        end
+      end
       if (cur == p[2:0]) begin
-        cur_done       = ctx_done[p];
-        cur_phase      = frame_phase[p];
-        cur_frames_m1  = plp_frames_m1[p];
-        cur_modulation = plp_modulation[p];
-        cur_long       = plp_long[p];
-        cur_fec_max_m1 = plp_fec_max_m1[p];
-        cur_blocks     = ctx_blocks[p];
+        cur_type2 = cur_valid && plp_type2[p];
       end
     end
+
+    if (first_found) begin
+      pick_found = 1'b1;
+      pick_plp   = first_plp;
+    end else if (cur_type2 && above_found) begin
+      pick_found = 1'b1;
+      pick_plp   = above_plp;
+    end else begin
+      pick_found = lowest_found;
+      pick_plp   = lowest_plp;
+    end
   end
 
-  assign cur_final    = cur_phase == cur_frames_m1;
-  assign cur_division = block_share(cur_modulation, cur_long, cur_blocks, cur_frames_m1);
-  assign cur_share    = cur_done ? 13'd0 : cur_division[14:2] + {12'd0, cur_phase < cur_division[1:0]};
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      next_plp   <= '0;
+      next_other <= 1'b0;
+    end else begin
+      next_other <= pick_found;
+      if ((reader_state == READER_IDLE) && frame_begin) begin
+        next_plp <= '0;
+      end else if (reader_state == READER_SUM) begin
+        next_plp <= next_plp + 3'd1;
+      end else begin
+        next_plp <= pick_plp;
+      end
+    end
+  end
 
   // WORKING CONTEXT
 
@@ -120,10 +200,14 @@
   logic [12:0] work_stride;
   logic [12:0] work_cells;
   logic        work_final;                 // last frame of the interleaving frame
-  logic [12:0] work_frame_left;
+  logic [12:0] work_left;
   logic [12:0] work_base;
   logic [12:0] work_rows;
   logic [12:0] work_last;
+  logic        work_type2;
+  logic [12:0] work_share;                 // D
+  logic [13:0] work_sum;                   // sub-slice accumulator after the next read
+  logic        read_last;                  // the read in flight ends its segment
 
   // RANK STEP
 
@@ -153,17 +237,36 @@
                         : step_addr_wrap[13] ? step_addr_sum[12:0] : step_addr_wrap[12:0];
 
   assign rank_real  = work_cell < work_cells;
-  assign walking    = (reader_state == READER_WALK) && (work_frame_left != 13'd0);
+  assign walking    = reader_state == READER_WALK;
   assign granted    = rd_gnt;
   assign skip       = walking && !read_pending && !rank_real;
   assign read_issue = walking && !read_pending && rank_real && read_allow;
 
+  // SEGMENT END
+
+  // A sub-slice ends once the accumulator reaches D, a segment when its PLP's share is read.
+  // Both are decided at the issue and kept in read_last, so the registered grant, which comes
+  // from the arbitration of all four channels, only selects the next state. The next PLP is
+  // loaded in READER_LOAD, in the cycle after that registered grant.
+  logic share_last;
+  logic sub_last;
+  logic segment_last;
+  logic move;
+  logic load;
+
+  assign share_last   = work_left == 13'd1;
+  assign sub_last     = work_type2 && (work_sum >= {1'b0, work_share});
+  assign segment_last = share_last || sub_last;
+  assign move         = granted && read_last && next_other;
+  assign load         = (reader_state == READER_LOAD) && next_other;
+
   // SEQUENCE
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       reader_state    <= READER_IDLE;
       cur             <= '0;
+      cur_valid       <= 1'b0;
       sum_done        <= 1'b0;
       frame_plp_cells <= '0;
     end else begin
@@ -172,40 +275,34 @@
         READER_IDLE: begin
           if (frame_begin) begin
             reader_state    <= READER_SUM;
-            cur             <= '0;
+            cur_valid       <= 1'b0;
             frame_plp_cells <= '0;
           end
         end
         READER_SUM: begin
-          frame_plp_cells <= frame_plp_cells + {1'b0, cur_share};
-          if (cur_last) begin
-            reader_state <= READER_NEXT;
-            cur          <= '0;
+          frame_plp_cells <= frame_plp_cells + {1'b0, look_share};
+          if (next_last) begin
+            reader_state <= READER_PICK;
             sum_done     <= 1'b1;
-          end else begin
-            cur <= cur + 3'd1;
           end
         end
-        READER_NEXT: begin
-          if (cur_share != 13'd0) begin
-            reader_state <= READER_LOAD;
-          end else if (cur_last) begin
-            reader_state <= READER_IDLE;
-          end else begin
-            cur <= cur + 3'd1;
-          end
+        READER_PICK: begin
+          reader_state <= READER_LOAD;
         end
         READER_LOAD: begin
-          reader_state <= READER_WALK;
+          if (next_other) begin
+            reader_state <= READER_WALK;
+            cur          <= next_plp;
+            cur_valid    <= 1'b1;
+          end else begin
+            reader_state <= READER_IDLE;
+          end
         end
         default: begin
-          if ((work_frame_left == 13'd0) && !read_pending) begin
-            if (cur_last) begin
-              reader_state <= READER_IDLE;
-            end else begin
-              reader_state <= READER_NEXT;
-              cur          <= cur + 3'd1;
-            end
+          if (move) begin
+            reader_state <= READER_LOAD;
+          end else if (granted && share_last) begin
+            reader_state <= READER_IDLE;
           end
         end
       endcase
@@ -223,72 +320,106 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pending <= 1'b0;
+      read_last    <= 1'b0;
     end else if (read_issue) begin
       read_pending <= 1'b1;
+      read_last    <= segment_last;
     end else if (rd_gnt) begin
       read_pending <= 1'b0;
     end
   end
 
+  // SUB-SLICE ACCUMULATOR
+
+  // The accumulator takes each read in the cycle after its issue, from work_sum + N registered
+  // in two halves the cycle before, and adds the low half's carry then. Reads are at least two
+  // cycles apart, so both are settled at the next issue, and no carry runs through more than
+  // half the width in one cycle.
+  logic       read_fresh;                  // first cycle of a request
+  logic [7:0] sum_low;                     // work_sum + N, low half and its carry
+  logic [6:0] sum_high;                    // work_sum + N, high half without that carry
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      read_fresh <= 1'b0;
+      sum_low    <= '0;
+      sum_high   <= '0;
+      work_sum   <= '0;
+    end else begin
+      read_fresh <= read_issue;
+      sum_low    <= {1'b0, work_sum[6:0]} + {1'b0, sub_slices[6:0]};
+      sum_high   <= work_sum[13:7] + sub_slices[13:7];
+      if (load) begin
+        work_sum <= sub_slices;
+      end else if (read_fresh) begin
+        work_sum <= read_last ? sub_slices : {sum_high + {6'd0, sum_low[7]}, sum_low[6:0]};
+      end
+    end
+  end
+
+  // SUB-SLICE ERROR
+
+  // Every sub-slice of a share that is a multiple of N_SUB ends with the accumulator at D,
+  // so any other end shows the rule break.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      subslice_error <= 1'b0;
+    end else begin
+      subslice_error <= read_issue && work_type2 && segment_last && (work_sum != {1'b0, work_share});
+    end
+  end
+
   // CONTEXT UPDATES
 
   // The rank advances when the registered grant arrives, never at the request, because the
   // writer of the next TI-block may use a place as soon as its rank has passed.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      work_rank       <= '0;
-      work_cell       <= '0;
-      work_addr       <= '0;
-      work_stride     <= '0;
-      work_cells      <= '0;
-      work_final      <= 1'b0;
-      work_frame_left <= '0;
-      work_base       <= '0;
-      work_rows       <= '0;
-      work_last       <= '0;
+      work_rank   <= '0;
+      work_cell   <= '0;
+      work_addr   <= '0;
+      work_stride <= '0;
+      work_cells  <= '0;
+      work_final  <= 1'b0;
+      work_left   <= '0;
+      work_base   <= '0;
+      work_rows   <= '0;
+      work_last   <= '0;
+      work_type2  <= 1'b0;
+      work_share  <= '0;
       for (int p = 0; p < PLP_DEPTH; p++) begin
-        ctx_done[p]       <= 1'b1;
-        ctx_rank[p]       <= '0;
-        ctx_cell[p]       <= '0;
-        ctx_addr[p]       <= '0;
-        ctx_stride[p]     <= '0;
-        ctx_blocks[p]     <= '0;
+        ctx_done[p]   <= 1'b1;
+        ctx_rank[p]   <= '0;
+        ctx_cell[p]   <= '0;
+        ctx_addr[p]   <= '0;
+        ctx_stride[p] <= '0;
+        ctx_blocks[p] <= '0;
+        ctx_left[p]   <= '0;
       end
     end else begin
       if (take_valid) begin
         for (int p = 0; p < PLP_DEPTH; p++) begin
           if (take_plp == p[2:0]) begin
-            ctx_done[p]      <= take_blocks == 3'd0;
-            ctx_rank[p]      <= '0;
-            ctx_cell[p]      <= '0;
-            ctx_addr[p]      <= '0;
-            ctx_stride[p]    <= take_stride;
-            ctx_blocks[p]    <= take_blocks;
+            ctx_done[p]   <= take_blocks == 3'd0;
+            ctx_rank[p]   <= '0;
+            ctx_cell[p]   <= '0;
+            ctx_addr[p]   <= '0;
+            ctx_stride[p] <= take_stride;
+            ctx_blocks[p] <= take_blocks;
           end
         end
       end
 
-      if (reader_state == READER_LOAD) begin
-        work_cells <= block_cells(cur_modulation, cur_long, cur_blocks);
-        work_rows  <= ti_rows(cur_modulation, cur_long);
-        work_last  <= region_last(cur_modulation, cur_long, cur_fec_max_m1);
+      if (reader_state == READER_SUM) begin
         for (int p = 0; p < PLP_DEPTH; p++) begin
-          if (cur == p[2:0]) begin
-            work_rank       <= ctx_rank[p];
-            work_cell       <= ctx_cell[p];
-            work_addr       <= ctx_addr[p];
-            work_stride     <= ctx_stride[p];
-            work_frame_left <= cur_share;
-            work_final      <= cur_final;
-            work_base       <= plp_base[p];
+          if (next_plp == p[2:0]) begin
+            ctx_left[p] <= look_share;
           end
         end
       end
 
+      // the current PLP's context follows every skip and grant
       if (skip || granted) begin
-        work_rank <= step_rank;
-        work_cell <= step_cell;
-        work_addr <= step_addr;
         for (int p = 0; p < PLP_DEPTH; p++) begin
           if (cur == p[2:0]) begin
             ctx_rank[p] <= step_rank;
@@ -300,13 +431,39 @@
 
       // the block is read out with the last cell of its last frame
       if (granted) begin
-        work_frame_left <= work_frame_left - 13'd1;
         for (int p = 0; p < PLP_DEPTH; p++) begin
           if (cur == p[2:0]) begin
-            ctx_done[p] <= work_final && (work_frame_left == 13'd1);
+            ctx_left[p] <= work_left - 13'd1;
+            ctx_done[p] <= work_final && share_last;
           end
         end
       end
+
+      if (load) begin
+        work_cells <= block_cells(look_modulation, look_long, look_blocks);
+        work_rows  <= ti_rows(look_modulation, look_long);
+        work_last  <= region_last(look_modulation, look_long, look_fec_max_m1);
+        work_final <= look_final;
+        work_share <= look_share;
+        for (int p = 0; p < PLP_DEPTH; p++) begin
+          if (next_plp == p[2:0]) begin
+            work_rank   <= ctx_rank[p];
+            work_cell   <= ctx_cell[p];
+            work_addr   <= ctx_addr[p];
+            work_stride <= ctx_stride[p];
+            work_left   <= ctx_left[p];
+            work_base   <= plp_base[p];
+            work_type2  <= plp_type2[p];
+          end
+        end
+      end else if (skip || granted) begin
+        work_rank <= step_rank;
+        work_cell <= step_cell;
+        work_addr <= step_addr;
+        if (granted) begin
+          work_left <= work_left - 13'd1;
+        end
+      end
     end
   end
 
