// Replacement word check and correction

module rsf_secded_repl_decoder
  import rsf_pkg::*;
  import rsf_secded_pkg::*;
(
  input  logic [REPL_CODE_W-1:0]  codeword,
  output logic [REPL_CODE_W-1:0]  corrected_codeword,
  output logic                    corrected,
  output logic                    uncorrectable
);

  logic [REPL_DATA_W-1:0]  stored_data;
  logic [REPL_CHECK_W-1:0] stored_check;
  logic [REPL_CHECK_W-1:0] expected_check;
  logic [REPL_CHECK_W-1:0] syndrome;
  logic [REPL_DATA_W-1:0]  data_flip;
  logic [REPL_CHECK_W-1:0]  check_flip;
  logic                    no_column;

  assign stored_data = codeword[REPL_DATA_W-1:0];
  assign stored_check = codeword[REPL_CODE_W-1:REPL_DATA_W];

  rsf_secded_repl_encoder u_encoder (
    .data (stored_data),
    .check(expected_check)
  );

  assign syndrome = stored_check ^ expected_check;

  // Locate a single error
  always_comb begin
    for (int index = 0; index < REPL_DATA_W; index++) begin
      data_flip[index] = syndrome == REPL_COLUMNS[index][REPL_CHECK_W-1:0];
    end
    for (int row = 0; row < REPL_CHECK_W; row++) begin
      check_flip[row] = syndrome == REPL_CHECK_W'(1 << row);
    end
  end

  // Classify by the parity of the syndrome, which is faster than collecting
  // the flips. Every column has odd weight, so an even syndrome means two errors.
  always_comb begin
    no_column = 1'b0;
    for (int index = 0; index < REPL_UNUSED; index++) begin
      no_column = no_column | (syndrome == REPL_UNUSED_SYNDROMES[index][REPL_CHECK_W-1:0]);
    end
  end

  assign corrected_codeword = {stored_check ^ check_flip, stored_data ^ data_flip};
  assign corrected = (^syndrome) & ~no_column;
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
