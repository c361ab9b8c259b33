// Round-robin arbiter over the eight ports of one bank.
module tifb_bank_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  logic [7:0] priority_mask;  // ports after the last one granted
  logic [7:0] masked_request;
  logic [7:0] masked_grant;
  logic [7:0] plain_grant;

  // LOWEST REQUEST AFTER THE LAST GRANT
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 8'd1);
  assign plain_grant = request & (~request + 8'd1);
  assign grant = (|masked_request) ? masked_grant : plain_grant;

  // POINTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      priority_mask <= 8'hFF;
    end else if (|request) begin
      priority_mask <= ~(grant | (grant - 8'd1));
    end
  end

endmodule
