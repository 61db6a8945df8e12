// =============================================================================
// removed_cell.v  Netlist with a removed fractional-drive cell
// =============================================================================
module removed_cell (input a, input b, output y, output z);
  wire n;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n));
  INVx1_ASAP7_75t_R u_inv (.A(n), .Y(y));
  BUFx2_ASAP7_75t_L u_buf (.A(n), .Y(z));
endmodule
