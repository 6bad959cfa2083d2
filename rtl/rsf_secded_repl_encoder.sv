// Replacement word check bit encoder

module rsf_secded_repl_encoder
  import rsf_pkg::*;
  import rsf_secded_pkg::*;
(
  input  logic [REPL_DATA_W-1:0]  data,
  output logic [REPL_CHECK_W-1:0] check
);

  always_comb begin
    for (int row = 0; row < REPL_CHECK_W; row++) begin
      check[row] = ^(data & REPL_ROWS[row][REPL_DATA_W-1:0]);
    end
  end

endmodule
