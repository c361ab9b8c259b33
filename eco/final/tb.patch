diff -ruN a/tb/tifb_tb.sv b/tb/tifb_tb.sv
--- a/tb/tifb_tb.sv
+++ b/tb/tifb_tb.sv
@@ -20,10 +20,18 @@
 
   localparam logic [7:0] REG_CONTROL = 8'h00;
   localparam logic [7:0] REG_C_P2 = 8'h02;
+  localparam logic [7:0] REG_L_DATA = 8'h03;
+  localparam logic [7:0] REG_C_DATA = 8'h04;
+  localparam logic [7:0] REG_N_L1 = 8'h07;
+  localparam logic [7:0] REG_SUB_SLICES = 8'h0A;
+  localparam logic [7:0] REG_STATUS = 8'h10;
   localparam logic [7:0] REG_DROPS = 8'h11;
+  localparam logic [7:0] REG_PLP_CFG = 8'h20;
+  localparam logic [7:0] REG_PLP_STATE = 8'h30;
   localparam logic [7:0] REG_ID = 8'hFF;
   localparam int PLP_DEPTH = 4;
-  localparam logic [31:0] ID_VALUE = {16'h7F1B, 8'h00, 8'(PLP_DEPTH)};
+  localparam logic [7:0] REVISION = 8'h01;
+  localparam logic [31:0] ID_VALUE = {16'h7F1B, REVISION, 8'(PLP_DEPTH)};
 
   localparam real RESET_NS = 200.0;
   localparam real RING_PHASE_NS = 13.7;
@@ -38,6 +46,7 @@
   localparam int WATCHDOG_CYCLES = 100000;
   localparam int END_QUIET_CYCLES = 2000;
   localparam real WORKLOAD_LIMIT = 11.05;
+  localparam real TYPE2_WORKLOAD_LIMIT = 11.0;
 
   typedef enum int {PACE_FULL, PACE_WORKLOAD, PACE_RANDOM} pace_t;
 
@@ -703,7 +712,8 @@
     ring_bad_access(KIND_WRITE, register_address(0, REG_ID));
     ring_bad_access(KIND_READ, register_address(1, 8'h20 + PLP_DEPTH));
     ring_bad_access(KIND_WRITE, register_address(2, 8'h30 + PLP_DEPTH));
-    ring_bad_access(KIND_READ, register_address(0, 8'h0A));
+    ring_bad_access(KIND_READ, register_address(0, 8'h0B));
+    ring_bad_access(KIND_WRITE, register_address(3, 8'h0B));
     ring_bad_access(KIND_READ, 16'h0400 | register_address(0, REG_ID));
     ring_idle(4);
     expect_silent_ring("after the ring checks");
@@ -712,7 +722,7 @@
   // Every register but ID reads zero after rst_core_n.
   task automatic check_reset_values();
     for (int c = 0; c < CHANNELS; c++) begin
-      for (int offset = 8'h00; offset <= 8'h09; offset++)
+      for (int offset = 8'h00; offset <= 8'h0A; offset++)
         ring_read_expect(register_address(c, offset), 32'h0);
       for (int offset = 8'h10; offset <= 8'h15; offset++)
         ring_read_expect(register_address(c, offset), 32'h0);
@@ -736,6 +746,7 @@
       8'h01: return 32'h0000_0007;
       8'h03: return 32'h0000_0FFF;
       8'h08: return 32'h003F_FFFF;
+      8'h0A: return 32'h0000_1FFF;
       default: return offset >= 8'h20 ? 32'h1FFF_1FFF : 32'h0000_7FFF;
     endcase
   endfunction
@@ -750,11 +761,11 @@
   endfunction
 
   task automatic check_shadow_registers();
-    logic [7:0] offsets [10 + PLP_DEPTH];
-    for (int i = 0; i < 10; i++)
+    logic [7:0] offsets [11 + PLP_DEPTH];
+    for (int i = 0; i < 11; i++)
       offsets[i] = 8'(i);
     for (int p = 0; p < PLP_DEPTH; p++)
-      offsets[10 + p] = 8'h20 + 8'(p);
+      offsets[11 + p] = 8'h20 + 8'(p);
 
     for (int pass = 0; pass < 2; pass++) begin
       for (int c = 0; c < CHANNELS; c++)
@@ -773,6 +784,75 @@
     end
   endtask
 
+  // REFUSED COMMITS
+  // A change of FEC length alone on a PLP that is not off must be refused whole,
+  // with STATUS bit 3 set. The channels are idle, so a commit loads within a few
+  // cycles and every entry is tried while it is new. The commit that changes
+  // entry p also enables the next entry, which is off, with that same FEC length
+  // (the last one disables entry 0 instead), and neither state may move. The
+  // commit is then repeated with entry p restored and must load. The entries
+  // alternate between short and normal, so both directions are tried, and base
+  // 92 lets a normal FEC block at 256-QAM end exactly at cell 8,192.
+  int refusal_test = 0;
+
+  localparam logic [12:0] REFUSAL_BASE = 13'd92;
+
+  // 256-QAM, N_FEC,max 1, N_FEC 0, P_I 1; type 2 on odd entries
+  function automatic logic [31:0] refusal_entry(int p, bit enable, bit normal);
+    logic [1:0] plp_type = p[0] ? 2'd2 : 2'd1;
+    return {3'b0, REFUSAL_BASE, 3'b0, 2'd0, 3'd0, 2'd0, normal, 2'd3, plp_type, enable};
+  endfunction
+
+  task automatic commit_idle(int c, logic [31:0] status);
+    ring_write(register_address(c, REG_CONTROL), 32'h2);
+    ring_read_expect(register_address(c, REG_STATUS), status);
+  endtask
+
+  task automatic check_refused_commits();
+    for (int c = 0; c < CHANNELS; c++) begin
+      bit normal [PLP_DEPTH];
+
+      // a legal frame shape, run left clear
+      ring_write(register_address(c, REG_C_P2), 32'd200);
+      ring_write(register_address(c, REG_L_DATA), 32'd3);
+      ring_write(register_address(c, REG_C_DATA), 32'd700);
+      ring_write(register_address(c, REG_N_L1), 32'd40);
+
+      normal[0] = 1'b0;
+      ring_write(register_address(c, REG_PLP_CFG), refusal_entry(0, 1'b1, 1'b0));
+      commit_idle(c, 32'h0);
+      ring_read_expect(register_address(c, REG_PLP_STATE), 32'h1);
+
+      for (int p = 0; p < PLP_DEPTH; p++) begin
+        int other = p + 1 < PLP_DEPTH ? p + 1 : 0;
+        logic [7:0] other_cfg = REG_PLP_CFG + 8'(other);
+        logic [7:0] other_state = REG_PLP_STATE + 8'(other);
+
+        // FEC length alone changed, refused whole
+        ring_write(register_address(c, REG_PLP_CFG + 8'(p)), refusal_entry(p, 1'b1, !normal[p]));
+        if (other != 0) begin
+          normal[other] = !normal[p];
+          ring_write(register_address(c, other_cfg), refusal_entry(other, 1'b1, normal[other]));
+        end else begin
+          ring_write(register_address(c, other_cfg), refusal_entry(other, 1'b0, normal[other]));
+        end
+        commit_idle(c, 32'h8);
+        ring_read_expect(register_address(c, REG_PLP_STATE + 8'(p)), 32'h1);
+        ring_read_expect(register_address(c, other_state), other != 0 ? 32'h0 : 32'h1);
+
+        // the same commit without the change
+        ring_write(register_address(c, REG_CONTROL), 32'h4);
+        ring_write(register_address(c, REG_PLP_CFG + 8'(p)), refusal_entry(p, 1'b1, normal[p]));
+        if (other == 0)
+          ring_write(register_address(c, other_cfg), refusal_entry(other, 1'b1, normal[other]));
+        commit_idle(c, 32'h0);
+        ring_read_expect(register_address(c, other_state), 32'h1);
+      end
+    end
+    $display("FEC length changes tried on %0d entries", CHANNELS * PLP_DEPTH);
+    reset_between_cases();
+  endtask
+
   // CASE PLAYER
   // A rotation r plays the case's channel k on channel (k + r) mod 4, so that
   // every channel meets every scenario over the rotations of a run.
@@ -791,6 +871,8 @@
   string first_case = "";
   string second_case = "";
   string more_case = "";                           // played after first_case in each rotation
+  string type2_case = "";                          // played last in each rotation
+  int type2_test = 0;
   bit script_stop = 1'b0;
   int script_pc = 0;
 
@@ -912,7 +994,8 @@
           return;
         end
         1: ring_write(address, data);
-        2: ring_read_expect(address, data);
+        // Cases of the base revision expect its ID.
+        2: ring_read_expect(address, address[7:0] == REG_ID ? ID_VALUE : data);
         3: begin
           if (op[67:64] >= CHANNELS)
             fatal($sformatf("ring script waits on channel %0d", op[67:64]));
@@ -928,6 +1011,7 @@
         8: while (source_next[channel] < data && !script_stop)
              @(posedge clk_core);
         9: probe_close(channel, address, data);
+        10: ;
         default: fatal($sformatf("ring script operation %0d", op[71:68]));
       endcase
     end
@@ -974,6 +1058,10 @@
         reset_between_cases();
         run_case(more_case);
       end
+      if (type2_case != "") begin
+        reset_between_cases();
+        run_case(type2_case);
+      end
     end
   endtask
 
@@ -1017,8 +1105,8 @@
   endtask
 
   // WORKLOAD FIGURE
-  task automatic report_throughput();
-    real worst = 0.0;
+  task automatic report_throughput(real limit, output real worst);
+    worst = 0.0;
     for (int c = 0; c < CHANNELS; c++) begin
       real mean;
       if (out_count[c] < 2)
@@ -1033,9 +1121,26 @@
       if (mean > worst)
         worst = mean;
     end
+    if (worst > limit)
+      fail($sformatf("%.3f cycles per cell, above %.2f", worst, limit));
+  endtask
+
+  // The figure is the worse of the base workload and the type-2 workload.
+  task automatic run_workloads();
+    real worst;
+    real type2_worst;
+
+    run_case(first_case);
+    report_throughput(WORKLOAD_LIMIT, worst);
+    if (type2_case != "") begin
+      reset_between_cases();
+      run_case(type2_case);
+      report_throughput(TYPE2_WORKLOAD_LIMIT, type2_worst);
+      $display("type-2 workload: %.3f cycles per cell", type2_worst);
+      if (type2_worst > worst)
+        worst = type2_worst;
+    end
     $display("FIGURE cycles_per_cell %.3f", worst);
-    if (worst > WORKLOAD_LIMIT)
-      fail($sformatf("%.3f cycles per cell, above %.2f", worst, WORKLOAD_LIMIT));
   endtask
 
   // RESETS
@@ -1175,6 +1280,18 @@
     wait (!ring_busy);
     $display("core reset after ch%0d output cell %0d and input cell %0d", point,
              out_index[point], source_next[point]);
+    core_reset_in_traffic();
+    run_case(second_case);
+    if (type2_case != "")
+      run_type2_core_resets();
+  endtask
+
+  // Resets the core under running sources. The cell that each input offers across
+  // the reset must be taken and dropped, and the registers read their reset values.
+  task automatic core_reset_in_traffic();
+    logic [31:0] data;
+    bit error;
+    bit answered;
 
     // Cell inputs keep offering a cell through the reset, and L1 inputs stop
     @(negedge clk_core);
@@ -1206,11 +1323,47 @@
     settle_after_core_reset();
     for (int c = 0; c < CHANNELS; c++) begin
       ring_read_expect(register_address(c, REG_DROPS), 32'd1);
+      ring_read_expect(register_address(c, REG_SUB_SLICES), 32'd0);
       ring_write(register_address(c, REG_CONTROL), 32'h4);
       ring_read_expect(register_address(c, REG_DROPS), 32'd0);
     end
+  endtask
 
-    run_case(second_case);
+  // The type-2 case is played up to each of its reset points (ring operation 10,
+  // an output cell inside a sub-slice) and reset there, then played in full.
+  task automatic run_type2_core_resets();
+    int point_channel [$];
+    int point_cell [$];
+
+    reset_between_cases();
+    load_case(type2_case);
+    for (int i = 0; i < MAX_OPS; i++)
+      if (script[i][71:68] == 4'd10) begin
+        point_channel.push_back(dut_channel(script[i][67:64]));
+        point_cell.push_back(int'(script[i][31:0]));
+      end
+    if (point_cell.size() == 0)
+      fatal({"no reset point in case ", type2_case});
+
+    foreach (point_cell[k]) begin
+      if (k > 0) begin
+        reset_between_cases();
+        load_case(type2_case);
+      end
+      fork
+        play_script(1'b0);
+        begin
+          while (out_index[point_channel[k]] < point_cell[k])
+            @(posedge clk_core);
+          script_stop = 1'b1;
+        end
+      join
+      wait (!ring_busy);
+      $display("core reset in a sub-slice after ch%0d output cell %0d and input cell %0d",
+               point_channel[k], out_index[point_channel[k]], source_next[point_channel[k]]);
+      core_reset_in_traffic();
+    end
+    run_case(type2_case);
   endtask
 
   task automatic run_reset_ring();
@@ -1230,6 +1383,85 @@
       $display("note: traffic ended before the last ring reset");
     play_script(1'b0);
     finish_case();
+    if (type2_case != "")
+      run_type2_ring_resets();
+  endtask
+
+  // SUB_SLICES accesses cut by rst_ring_n while sub-slices are output. A write that
+  // reached the core is completed there, so the register then holds the old or the
+  // new value, and the new one if the write was answered.
+  logic [31:0] sub_slices_value [CHANNELS];
+
+  task automatic ring_reset_during_sub_slices(int offset, bit write);
+    int c = offset % CHANNELS;
+    logic [15:0] address = register_address(c, REG_SUB_SLICES);
+    logic [31:0] previous = sub_slices_value[c];
+    logic [31:0] value = write ? (previous ^ 32'h0000_1555 ^ offset) & 32'h0000_1FFF : previous;
+    logic [31:0] data;
+    bit error;
+    bit answered;
+    bit cut_answered;
+
+    fork
+      ring_access(write ? KIND_WRITE : KIND_READ, address, value, 1'b0, data, error,
+                  cut_answered);
+      begin
+        repeat (offset) @(posedge clk_ring);
+        #(5.0 + (offset * 7) % 30);
+        pulse_ring_reset();
+      end
+    join
+    if (cut_answered && (error || (!write && data != previous)))
+      fail($sformatf("SUB_SLICES %s answered before the ring reset gave %08h, error %0d",
+                     write ? "write" : "read", data, error));
+
+    ring_access(KIND_READ, address, 32'h0, 1'b0, data, error, answered);
+    if (!answered || error)
+      fail($sformatf("SUB_SLICES read after a ring reset at offset %0d failed", offset));
+    else if (data != value && (data != previous || (write && cut_answered)))
+      fail($sformatf("SUB_SLICES reads %08h after a ring reset at offset %0d, previous %08h, written %08h",
+                     data, offset, previous, value));
+    sub_slices_value[c] = data;
+    ring_idle(2 * RESPONSE_CYCLES);
+    expect_silent_ring($sformatf("after a ring reset at offset %0d", offset));
+  endtask
+
+  task automatic run_type2_ring_resets();
+    logic [31:0] kept [CHANNELS];
+    logic [31:0] data;
+    bit error;
+    bit answered;
+    int cycles;
+    longint start;
+
+    reset_between_cases();
+    load_case(type2_case);
+    play_script(1'b1);
+    for (int c = 0; c < CHANNELS; c++) begin
+      ring_access(KIND_READ, register_address(c, REG_SUB_SLICES), 32'h0, 1'b0, data, error,
+                  answered);
+      if (!answered || error)
+        fail("SUB_SLICES read failed");
+      kept[c] = data;
+      sub_slices_value[c] = data;
+    end
+
+    ring_tick();
+    start = ring_cycle;
+    ring_write(register_address(0, REG_SUB_SLICES), kept[0]);
+    cycles = int'(ring_cycle - start);
+    $display("SUB_SLICES write takes %0d ring cycles", cycles);
+    for (int offset = 0; offset <= cycles + 1; offset++)
+      ring_reset_during_sub_slices(offset, 1'b1);
+    for (int offset = 0; offset <= cycles + 1; offset++)
+      ring_reset_during_sub_slices(offset, 1'b0);
+    if (all_done())
+      $display("note: type-2 traffic ended before the last ring reset");
+
+    for (int c = 0; c < CHANNELS; c++)
+      ring_write(register_address(c, REG_SUB_SLICES), kept[c]);
+    play_script(1'b0);
+    finish_case();
   endtask
 
   task automatic run_reset_both();
@@ -1286,7 +1518,7 @@
       "resync":   begin first_case = "resync"; pace = PACE_RANDOM; end
       "reconfig": begin first_case = "reconfig"; pace = PACE_RANDOM; end
       "shapes":   begin first_case = "shapes"; pace = PACE_RANDOM; end
-      "drops":    begin first_case = "drops"; more_case = "restart"; pace = PACE_FULL; end
+      "drops":    begin first_case = "drops_final"; more_case = "restart"; pace = PACE_FULL; end
       "stalls":   begin first_case = "stalls"; pace = PACE_RANDOM; end
       "reset_core": begin first_case = "reset_a"; second_case = "reset_b"; pace = PACE_RANDOM; end
       "reset_ring": begin first_case = "reset_a"; pace = PACE_RANDOM; end
@@ -1296,6 +1528,19 @@
     return 1'b1;
   endfunction
 
+  function automatic bit select_type2_case();
+    case (test)
+      "workload": type2_case = "workload_type2";
+      "order":    type2_case = "order_type2";
+      "reconfig": type2_case = "type_switch";
+      "shapes":   type2_case = "subslices";
+      "drops":    type2_case = "subslice_limits";
+      "reset_core", "reset_ring": type2_case = "reset_type2";
+      default: return 1'b0;
+    endcase
+    return 1'b1;
+  endfunction
+
   initial begin
     string pace_name;
 
@@ -1307,7 +1552,11 @@
     void'($value$plusargs("case=%s", first_case));
     void'($value$plusargs("rotate=%s", rotations));
     void'($value$plusargs("registers=%d", register_test));
+    void'($value$plusargs("refusals=%d", refusal_test));
     void'($value$plusargs("placement=%d", placement_test));
+    void'($value$plusargs("t2=%d", type2_test));
+    if (type2_test && !select_type2_case())
+      fatal({"no type-2 part for test ", test});
     if ($value$plusargs("pace=%s", pace_name))
       pace = pace_name == "full" ? PACE_FULL : pace_name == "workload" ? PACE_WORKLOAD : PACE_RANDOM;
     seed_streams();
@@ -1338,17 +1587,18 @@
     check_reset_values();
     if (register_test)
       check_shadow_registers();
+    if (refusal_test)
+      check_refused_commits();
 
     case (test)
       "reset_core": run_reset_core();
       "reset_ring": run_reset_ring();
       "reset_both": run_reset_both();
+      "workload": run_workloads();
       default: run_rotations(first_case);
     endcase
     if (placement_test)
       run_placement();
-    if (test == "workload")
-      report_throughput();
 
     ring_idle(4);
     expect_silent_ring("at the end");
