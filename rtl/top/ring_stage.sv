// One register of the configuration ring, placed at the west or east pins.
module ring_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        valid_in,
  input  logic [63:0] data_in,
  output logic        valid_out,
  output logic [63:0] data_out
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= 1'b0;
    end else begin
      valid_out <= valid_in;
    end
  end

  // Data is only loaded with a word
  clock_gate u_data_gate (
    .clk(clk),
    .enable(valid_in),
    .test_mode(test_mode),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_out <= data_in;
  end

endmodule
