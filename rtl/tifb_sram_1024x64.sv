// One 1024x64 single-port SRAM bank.
module tifb_sram_1024x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write,
  input  logic        read,
  input  logic [9:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] bit_mask,
  output logic [63:0] read_data
);

  logic memory_enable;

  // Scan shift toggles every register, so the macro is disabled while it runs.
  assign memory_enable = (write | read) & ~scan_en;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
