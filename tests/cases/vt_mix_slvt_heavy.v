// Vt mix check, a netlist with too many SLVT cells

module slvt_heavy (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  OR2x2_ASAP7_75t_L u_or (.A(n2), .B(c), .Y(y));
endmodule
