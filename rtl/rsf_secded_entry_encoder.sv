// Entry check bit encoder

module rsf_secded_entry_encoder
  import rsf_pkg::*;
  import rsf_secded_pkg::*;
(
  input  logic [ENTRY_DATA_W-1:0]  data,
  output logic [ENTRY_CHECK_W-1:0] check
);

  always_comb begin
    for (int row = 0; row < ENTRY_CHECK_W; row++) begin
      check[row] = ^(data & ENTRY_ROWS[row]);
    end
  end

endmodule
