// Two of five cells are SLVT once the submodule's two instances are counted, so check_slvt.tcl must fail (40% > 28%).
module slvt_leaf (input a, output y);
  BUFx2_ASAP7_75t_SL drive (.A(a), .Y(y));
endmodule

module slvt_over_bound (input a, input b, output y, output z);
  wire p, q;
  INVx1_ASAP7_75t_R first (.A(a), .Y(p));
  INVx1_ASAP7_75t_R second (.A(b), .Y(q));
  NAND2xp5_ASAP7_75t_R merge (.A(p), .B(q), .Y(z));
  slvt_leaf \leaf[0] (.a(p), .y(y));
  slvt_leaf \leaf[1] (.a(q), .y());
endmodule
