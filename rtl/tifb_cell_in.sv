// Pin registers and two-entry skid buffers of the cell and L1 input streams.
module tifb_cell_in (
  input  logic        clk,
  input  logic        rst_n,

  // pins
  input  logic        cell_valid,
  input  logic [31:0] cell_data,
  output logic        cell_ready,
  input  logic        l1_valid,
  input  logic [31:0] l1_data,
  output logic        l1_ready,

  // heads of the two streams
  output logic        cell_head_valid,
  output logic [31:0] cell_head_data,
  input  logic        cell_head_pop,
  output logic        l1_head_valid,
  output logic [31:0] l1_head_data,
  input  logic        l1_head_pop
);

  logic [1:0]       pin_in_valid;
  logic [1:0][31:0] pin_in_data;
  logic [1:0]       stream_ready;
  logic [1:0]       stream_head_valid;
  logic [1:0][31:0] stream_head_data;
  logic [1:0]       stream_pop;

  assign pin_in_valid = {l1_valid, cell_valid};
  assign pin_in_data  = {l1_data, cell_data};
  assign stream_pop   = {l1_head_pop, cell_head_pop};

  assign cell_ready      = stream_ready[0];
  assign l1_ready        = stream_ready[1];
  assign cell_head_valid = stream_head_valid[0];
  assign cell_head_data  = stream_head_data[0];
  assign l1_head_valid   = stream_head_valid[1];
  assign l1_head_data    = stream_head_data[1];

  for (genvar s = 0; s < 2; s++) begin : g_stream
    logic        ready_q;
    logic        pin_valid;
    logic [31:0] pin_data;
    logic [31:0] slot_data [2];
    logic        write_slot;
    logic        read_slot;
    logic [1:0]  count;
    logic        pop;
    logic [1:0]  count_next;
    logic [1:0]  occupancy_next;

    assign pop            = stream_pop[s] && (count != 2'd0);
    assign count_next     = count + {1'b0, pin_valid} - {1'b0, pop};
    assign occupancy_next = count_next + {1'b0, pin_in_valid[s] && ready_q};

    // Pin register
    // The data register loads every cycle so that nothing stands between pin and flop.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pin_valid <= 1'b0;
        pin_data  <= '0;
      end else begin
        pin_valid <= pin_in_valid[s] && ready_q;
        pin_data  <= pin_in_data[s];
      end
    end

    // Skid buffer
    // Ready is granted only while pin register and buffer hold at most one cell, so the
    // cell accepted next cycle always finds a free slot.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready_q      <= 1'b0;
        count        <= '0;
        write_slot   <= 1'b0;
        read_slot    <= 1'b0;
        slot_data[0] <= '0;
        slot_data[1] <= '0;
      end else begin
        ready_q <= occupancy_next <= 2'd1;
        count   <= count_next;
        if (pin_valid) begin
          slot_data[write_slot] <= pin_data;
          write_slot            <= !write_slot;
        end
        if (pop) begin
          read_slot <= !read_slot;
        end
      end
    end

    assign stream_ready[s]      = ready_q;
    assign stream_head_valid[s] = count != 2'd0;
    assign stream_head_data[s]  = slot_data[read_slot];
  end

endmodule
