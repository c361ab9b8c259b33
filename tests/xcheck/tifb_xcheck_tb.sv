`timescale 1ns / 1ps

module tifb_xcheck_tb;

  localparam real CORE_HALF   = 9.943 / 2.0;
  localparam real RING_HALF   = 20.0;
  localparam real RESET_START = 1.0;
  localparam real RESET_END   = 201.0;
  localparam int  RUN_CYCLES  = 800;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;

  logic [3:0]        cell_valid;
  logic [3:0][31:0]  cell_data;
  logic [3:0]        cell_ready;
  logic [3:0]        l1_valid;
  logic [3:0][31:0]  l1_data;
  logic [3:0]        l1_ready;
  logic [3:0]        out_valid;
  logic [3:0][27:0]  out_data;
  logic [3:0]        out_frame_start;
  logic [3:0]        out_symbol_start;
  logic [3:0]        out_ready;

  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        ring_out_ready;

  logic       scan_en   = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in   = 8'h00;
  logic [7:0] scan_out;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(RING_HALF) clk_ring = ~clk_ring;

  // DEVICE
  tifb dut (
    .clk_core, .clk_ring, .rst_core_n, .rst_ring_n,
    .ch0_cell_valid (cell_valid[0]), .ch0_cell_data (cell_data[0]), .ch0_cell_ready (cell_ready[0]),
    .ch0_l1_valid (l1_valid[0]), .ch0_l1_data (l1_data[0]), .ch0_l1_ready (l1_ready[0]),
    .ch0_out_valid (out_valid[0]), .ch0_out_data (out_data[0]),
    .ch0_out_frame_start (out_frame_start[0]), .ch0_out_symbol_start (out_symbol_start[0]),
    .ch0_out_ready (out_ready[0]),
    .ch1_cell_valid (cell_valid[1]), .ch1_cell_data (cell_data[1]), .ch1_cell_ready (cell_ready[1]),
    .ch1_l1_valid (l1_valid[1]), .ch1_l1_data (l1_data[1]), .ch1_l1_ready (l1_ready[1]),
    .ch1_out_valid (out_valid[1]), .ch1_out_data (out_data[1]),
    .ch1_out_frame_start (out_frame_start[1]), .ch1_out_symbol_start (out_symbol_start[1]),
    .ch1_out_ready (out_ready[1]),
    .ch2_cell_valid (cell_valid[2]), .ch2_cell_data (cell_data[2]), .ch2_cell_ready (cell_ready[2]),
    .ch2_l1_valid (l1_valid[2]), .ch2_l1_data (l1_data[2]), .ch2_l1_ready (l1_ready[2]),
    .ch2_out_valid (out_valid[2]), .ch2_out_data (out_data[2]),
    .ch2_out_frame_start (out_frame_start[2]), .ch2_out_symbol_start (out_symbol_start[2]),
    .ch2_out_ready (out_ready[2]),
    .ch3_cell_valid (cell_valid[3]), .ch3_cell_data (cell_data[3]), .ch3_cell_ready (cell_ready[3]),
    .ch3_l1_valid (l1_valid[3]), .ch3_l1_data (l1_data[3]), .ch3_l1_ready (l1_ready[3]),
    .ch3_out_valid (out_valid[3]), .ch3_out_data (out_data[3]),
    .ch3_out_frame_start (out_frame_start[3]), .ch3_out_symbol_start (out_symbol_start[3]),
    .ch3_out_ready (out_ready[3]),
    .ring_in_valid, .ring_in_data, .ring_in_ready,
    .ring_out_valid, .ring_out_data, .ring_out_ready,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  // CHECKS
  int  errors = 0;
  int  checks = 0;
  bit  core_armed = 1'b0;  // first clk_core edge after release seen
  bit  ring_armed = 1'b0;
  bit  in_reset   = 1'b0;
  int  core_cycles_after_release = 0;

  task automatic expect_known(input string name, input logic value);
    checks++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("%t: %s is %b", $realtime, name, value);
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    checks++;
    if (value !== 1'b0) begin
      errors++;
      if (errors <= 20) $display("%t: %s is %b in reset, expected 0", $realtime, name, value);
    end
  endtask

  function automatic string channel_name(input int channel, input string port);
    return $sformatf("ch%0d_%s", channel, port);
  endfunction

  // Sampled just after each edge, so the registers have settled.
  always @(posedge clk_core) begin
    #0.5;
    if (in_reset || core_cycles_after_release <= 2) begin
      if (in_reset || core_armed) begin
        for (int c = 0; c < 4; c++) begin
          expect_low(channel_name(c, "cell_ready"), cell_ready[c]);
          expect_low(channel_name(c, "l1_ready"), l1_ready[c]);
          expect_low(channel_name(c, "out_valid"), out_valid[c]);
        end
      end
    end
    if (in_reset || core_armed) begin
      for (int c = 0; c < 4; c++) begin
        expect_known(channel_name(c, "cell_ready"), cell_ready[c]);
        expect_known(channel_name(c, "l1_ready"), l1_ready[c]);
        expect_known(channel_name(c, "out_valid"), out_valid[c]);
        expect_known(channel_name(c, "out_frame_start"), out_frame_start[c]);
        expect_known(channel_name(c, "out_symbol_start"), out_symbol_start[c]);
      end
      for (int k = 0; k < 8; k++) expect_known($sformatf("scan_out[%0d]", k), scan_out[k]);
    end
  end

  always @(posedge clk_ring) begin
    #0.5;
    if (in_reset || ring_armed) begin
      expect_known("ring_in_ready", ring_in_ready);
      expect_known("ring_out_valid", ring_out_valid);
    end
  end

  // Edge counters run ahead of the sampling above by half a nanosecond.
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b1) begin
      core_armed <= 1'b1;
      core_cycles_after_release <= core_cycles_after_release + 1;
    end
  end

  always @(posedge clk_ring) begin
    if (rst_ring_n === 1'b1) ring_armed <= 1'b1;
  end

  // CHANNEL STIMULUS
  // Cells of PLP 0 arrive with every entry off, so the channel drops them.
  // Valid stays high through reset to expose a ready that only reset defines.
  int core_cycle = 0;
  initial begin
    cell_valid = '1;
    l1_valid   = '1;
    out_ready  = '1;
    for (int c = 0; c < 4; c++) begin
      cell_data[c] = {14'(c + 1), 14'(3), 3'd0, 1'b0};
      l1_data[c]   = {28'h2000000, 4'b0000};
    end
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    for (int c = 0; c < 4; c++) begin
      if (cell_ready[c] === 1'b1) cell_data[c] <= {14'(core_cycle), 14'(c), 3'd0, core_cycle[3:0] == 4'hF};
      if (l1_ready[c] === 1'b1) l1_data[c] <= {14'(core_cycle), 14'(c), 2'b00, 1'b0, core_cycle[4:0] == 5'h1F};
      out_ready[c] <= (core_cycle % 7) != c;
    end
  end

  // RING STIMULUS
  // A read of the ID register of this node, then a packet passed on to node 2.
  logic [15:0] flits [$];
  int          ring_responses = 0;

  initial begin
    ring_in_valid  = 1'b0;
    ring_in_data   = '0;
    ring_out_ready = 1'b1;
    repeat (8) begin
      flits.push_back({4'd1, 4'd0, 3'd0, 1'b0, 4'd3});
      flits.push_back(16'h00FF);
      flits.push_back({4'd2, 4'd0, 3'd0, 1'b0, 4'd5});
      flits.push_back(16'h0010);
    end
  end

  always @(posedge clk_ring) begin
    if (ring_in_valid && ring_in_ready === 1'b1) void'(flits.pop_front());
    if (ring_out_valid === 1'b1 && ring_out_ready) ring_responses <= ring_responses + 1;
    ring_out_ready <= ($urandom_range(3) != 0);
  end

  always @(negedge clk_ring) begin
    if (rst_ring_n === 1'b1 && flits.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data  <= flits[0];
    end else begin
      ring_in_valid <= 1'b0;
    end
  end

  // RESET AND RUN
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_core_n = 1'bx;
    rst_ring_n = 1'bx;
    #(RESET_START);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    in_reset   = 1'b1;
    #(RESET_END - RESET_START);
    in_reset   = 1'b0;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    #1;
    if (errors == 0 && checks > 0)
      $display("XCHECK PASS: %0d samples, control outputs known after reset, %0d ring flits out",
               checks, ring_responses);
    else
      $display("XCHECK FAIL: %0d of %0d samples unknown or not low in reset", errors, checks);
    $fflush();
    if (errors == 0 && checks > 0) $finish(0);
    else $fatal(1);
  end

endmodule
