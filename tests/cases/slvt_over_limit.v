module slvt_over_limit (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;

  TAPCELL_ASAP7_75t_R tap_0 ();
  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_1 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_2 (.A(n2), .Y(y));
  FILLER_ASAP7_75t_R fill_0 ();
endmodule
