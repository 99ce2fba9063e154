// Kit buffer that drives a forwarded clock port.
module clock_buffer (
  input  logic clk,
  output logic clk_out
);

  // An instantiated cell keeps a fixed driver at the port for clock tree
  // synthesis to balance against the east output registers.
  BUFx4_ASAP7_75t_R u_buffer (
    .A(clk),
    .Y(clk_out)
  );

endmodule
