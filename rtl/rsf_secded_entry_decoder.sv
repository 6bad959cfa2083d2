// Entry check and correction

module rsf_secded_entry_decoder
  import rsf_pkg::*;
  import rsf_secded_pkg::*;
(
  input  logic [ENTRY_CODE_W-1:0]  codeword,
  output logic [ENTRY_CODE_W-1:0]  corrected_codeword,
  output logic                     corrected,
  output logic                     uncorrectable
);

  logic [ENTRY_DATA_W-1:0]  stored_data;
  logic [ENTRY_CHECK_W-1:0] stored_check;
  logic [ENTRY_CHECK_W-1:0] expected_check;
  logic [ENTRY_CHECK_W-1:0] syndrome;
  logic [ENTRY_DATA_W-1:0]  data_flip;
  logic [ENTRY_CHECK_W-1:0] check_flip;
  logic                     no_column;

  assign stored_data = codeword[ENTRY_DATA_W-1:0];
  assign stored_check = codeword[ENTRY_CODE_W-1:ENTRY_DATA_W];

  rsf_secded_entry_encoder u_encoder (
    .data (stored_data),
    .check(expected_check)
  );

  assign syndrome = stored_check ^ expected_check;

  // Locate a single error
  always_comb begin
    for (int index = 0; index < ENTRY_DATA_W; index++) begin
      data_flip[index] = syndrome == ENTRY_COLUMNS[index][ENTRY_CHECK_W-1:0];
    end
    for (int row = 0; row < ENTRY_CHECK_W; row++) begin
      check_flip[row] = syndrome == ENTRY_CHECK_W'(1 << row);
    end
  end

  // Classify by the parity of the syndrome, which is faster than collecting
  // the flips. Every column has odd weight, so an even syndrome means two errors.
  always_comb begin
    no_column = 1'b0;
    for (int index = 0; index < ENTRY_UNUSED; index++) begin
      no_column = no_column | (syndrome == ENTRY_UNUSED_SYNDROMES[index][ENTRY_CHECK_W-1:0]);
    end
  end

  assign corrected_codeword = {stored_check ^ check_flip, stored_data ^ data_flip};
  assign corrected = (^syndrome) & ~no_column;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
