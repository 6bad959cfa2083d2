// SEC-DED check matrices

package rsf_secded_pkg;

  import rsf_pkg::*;

  localparam int ENTRY_CHECK_W = ENTRY_CODE_W - ENTRY_DATA_W;
  localparam int REPL_CHECK_W = REPL_CODE_W - REPL_DATA_W;

  // Count the ones of a column
  function automatic int column_weight(int value);
    int weight;
    weight = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      weight += (value >> bit_index) & 1;
    end
    return weight;
  endfunction

  // Take the data columns of the Hsiao code as the values of weight three in
  // counting order, then those of weight five. Every column has odd weight, so
  // a double error never looks like a single one.
  function automatic logic [ENTRY_DATA_W-1:0][7:0] data_columns(int check_width, int data_width);
    logic [ENTRY_DATA_W-1:0][7:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int weight = 3; weight <= check_width; weight += 2) begin
      for (int value = 0; value < (1 << check_width); value++) begin
        if (column_weight(value) == weight && found < data_width) begin
          columns[found] = 8'(value);
          found++;
        end
      end
    end
    return columns;
  endfunction

  // Turn the columns into one data mask for each check bit
  function automatic logic [7:0][ENTRY_DATA_W-1:0] row_masks(int check_width, int data_width);
    logic [ENTRY_DATA_W-1:0][7:0] columns;
    logic [7:0][ENTRY_DATA_W-1:0] masks;
    columns = data_columns(check_width, data_width);
    masks = '0;
    for (int row = 0; row < 8; row++) begin
      for (int index = 0; index < data_width; index++) begin
        masks[row][index] = columns[index][row];
      end
    end
    return masks;
  endfunction

  // List the odd syndromes that name no column, which only three or more
  // flipped bits can give
  function automatic logic [31:0][7:0] unused_odd(int check_width, int data_width);
    logic [ENTRY_DATA_W-1:0][7:0] columns;
    logic [31:0][7:0] unused;
    logic used;
    int found;
    columns = data_columns(check_width, data_width);
    unused = '0;
    found = 0;
    for (int value = 0; value < (1 << check_width); value++) begin
      used = column_weight(value) == 1;
      for (int index = 0; index < data_width; index++) begin
        used = used | (int'(columns[index]) == value);
      end
      if (column_weight(value) % 2 == 1 && !used) begin
        unused[found] = 8'(value);
        found++;
      end
    end
    return unused;
  endfunction

  // Count the odd syndromes that name no column
  function automatic int unused_odd_count(int check_width, int data_width);
    int count;
    count = 0;
    for (int weight = 1; weight <= check_width; weight += 2) begin
      for (int value = 0; value < (1 << check_width); value++) begin
        if (column_weight(value) == weight) begin
          count++;
        end
      end
    end
    return count - data_width - check_width;
  endfunction

  localparam logic [ENTRY_DATA_W-1:0][7:0] ENTRY_COLUMNS = data_columns(ENTRY_CHECK_W, ENTRY_DATA_W);
  localparam logic [ENTRY_DATA_W-1:0][7:0] REPL_COLUMNS = data_columns(REPL_CHECK_W, REPL_DATA_W);
  localparam logic [7:0][ENTRY_DATA_W-1:0] ENTRY_ROWS = row_masks(ENTRY_CHECK_W, ENTRY_DATA_W);
  localparam logic [7:0][ENTRY_DATA_W-1:0] REPL_ROWS = row_masks(REPL_CHECK_W, REPL_DATA_W);
  localparam int ENTRY_UNUSED = unused_odd_count(ENTRY_CHECK_W, ENTRY_DATA_W);
  localparam int REPL_UNUSED = unused_odd_count(REPL_CHECK_W, REPL_DATA_W);
  localparam logic [31:0][7:0] ENTRY_UNUSED_SYNDROMES = unused_odd(ENTRY_CHECK_W, ENTRY_DATA_W);
  localparam logic [31:0][7:0] REPL_UNUSED_SYNDROMES = unused_odd(REPL_CHECK_W, REPL_DATA_W);

endpackage
