// Single-bit correction and double-error detection of one half from its syndrome.
module pipe_secded_check
  import pipe_secded_pkg::*;
(
  input  logic [255:0] data,
  input  logic [9:0]   syndrome,
  output logic [255:0] corrected_data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [255:0] flip;
  logic [3:0]   weight;

  // data bit in error
  always_comb begin
    for (int index = 0; index < 256; index++) begin
      flip[index] = (syndrome == COLUMNS[10 * index +: 10]);
    end
  end

  // The flags come from the syndrome's weight rather than from the OR of the
  // bit decoder, which is far deeper. Weight one is a stored check bit. Every
  // weight-three word is a data column, and weight-five words are columns up
  // to the last one in the table.
  always_comb begin
    weight = 4'd0;
    for (int row = 0; row < 10; row++) begin
      weight = weight + 4'(syndrome[row]);
    end
  end

  assign corrected_data = data ^ flip;
  assign corrected = (weight == 4'd1) | (weight == 4'd3) | ((weight == 4'd5) & (syndrome <= COLUMNS[10 * 255 +: 10]));
  assign uncorrectable = (|syndrome) & ~corrected;

endmodule
