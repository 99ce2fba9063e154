// Two-flop reset synchronizer for one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_sync_n
);

  // The kit's scan flops have no asynchronous reset, so assertion is
  // synchronized as well as release, and the clock must run during a reset.
  // A core reset takes effect at the ports with the fourth rising edge of
  // core_clk, so core_rst_n must stay low across at least four of them.
  logic meta_n;

  always_ff @(posedge clk) begin
    meta_n <= rst_async_n;
    rst_sync_n <= meta_n;
  end

endmodule
