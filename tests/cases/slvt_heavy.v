// =============================================================================
// slvt_heavy.v  Netlist with half of its cells in SLVT
// =============================================================================
module slvt_heavy (input a, input b, output y, output z);
  wire n;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
  BUFx2_ASAP7_75t_SL u_buf (.A(n), .Y(z));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
