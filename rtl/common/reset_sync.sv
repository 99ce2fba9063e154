// Two-flop reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // The kit's scan flops have no asynchronous reset, so assertion is
  // synchronized as well as release. A reset must therefore be held low for at
  // least two clock edges, with the clock running, to be seen.
  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_async_n;
    rst_sync_n <= meta_n;
  end

endmodule
