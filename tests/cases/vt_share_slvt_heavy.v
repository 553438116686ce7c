// Netlist with too many SLVT cells
module maloja_pce (input a, input b, output y);

  // three of four cells are SLVT
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_first (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_second (.A(n1), .B(b), .Y(n2));
  INVx2_ASAP7_75t_SL u_third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_fourth (.A(n3), .Y(y));

endmodule
