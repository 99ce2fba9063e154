// One flop stage of the pass-through bus.
module passthrough_stage #(
  parameter int WIDTH = 576,
  parameter bit CLEARED = 1'b1      // cleared by its own reset
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clk) begin
    if (CLEARED && !rst_n) begin
      data_out <= '0;
    end else begin
      data_out <= data_in;
    end
  end

endmodule
