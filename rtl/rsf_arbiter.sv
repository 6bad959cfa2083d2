// Round-robin arbiter

module rsf_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] request,
  input  logic enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] winner;

  // Take the lowest request above the last winner, else the lowest
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + WIDTH'(1));
  assign plain_grant = request & (~request + WIDTH'(1));
  assign winner = (|masked_request) ? masked_grant : plain_grant;

  // Apply the enable last, because it comes from farther away than the requests
  assign grant = winner & {WIDTH{enable}};

  // Move priority past the winner
  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '1;
    end else if (enable && (|request)) begin
      priority_mask <= ~((winner << 1) - WIDTH'(1));
    end
  end

endmodule
