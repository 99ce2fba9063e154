// Hsiao (266,256) code shared by the check-bit encoder and the checker.
package pipe_secded_pkg;

  function automatic int ones(input int word);
    int total;
    total = 0;
    for (int position = 0; position < 10; position++) begin
      total += (word >> position) & 1;
    end
    return total;
  endfunction

  // Data columns are every weight-3 word, then weight-5 words in increasing
  // order. Check bit r has the column with only bit r set. Tables are flat
  // vectors, column i in bits 10i+9:10i, because some simulators take no
  // packed-array parameters.
  function automatic logic [2559:0] data_columns();
    logic [2559:0] columns;
    int found;
    columns = '0;
    found = 0;
    for (int weight = 3; weight <= 5; weight += 2) begin
      for (int word = 0; word < 1024; word++) begin
        if (ones(word) == weight && found < 256) begin
          columns[10 * found +: 10] = word[9:0];
          found++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [2559:0] COLUMNS = data_columns();

  // data bits checked by row r, in bits 256r+255:256r
  // The table is built once here, because a simulator may evaluate the
  // column constant again at every reference made during elaboration.
  function automatic logic [2559:0] row_masks();
    logic [2559:0] masks;
    logic [2559:0] columns;
    columns = data_columns();
    for (int row = 0; row < 10; row++) begin
      for (int index = 0; index < 256; index++) begin
        masks[256 * row + index] = columns[10 * index + row];
      end
    end
    return masks;
  endfunction

  localparam logic [2559:0] ROW_MASKS = row_masks();

endpackage
