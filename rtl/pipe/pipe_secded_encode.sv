// Check bits of one 256-bit half of a cell.
module pipe_secded_encode
  import pipe_secded_pkg::*;
(
  input  logic [255:0] data,
  output logic [9:0]   check
);

  always_comb begin
    for (int row = 0; row < 10; row++) begin
      check[row] = ^(data & ROW_MASKS[256 * row +: 256]);
    end
  end

endmodule
