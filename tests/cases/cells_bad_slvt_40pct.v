// Ten logic cells, four of them SLVT (40%); the tap, filler and decap cells must not dilute it
module slvt_heavy (clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [7:0] n;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  TAPCELL_ASAP7_75t_R tap_2 ();
  FILLER_ASAP7_75t_R fill_0 ();
  FILLERxp5_ASAP7_75t_R fill_1 ();
  DECAPx2_ASAP7_75t_R decap_0 ();
  NAND2x1_ASAP7_75t_SL u_nand_0 (.A(a), .B(b), .Y(n[0]));
  NAND2x1_ASAP7_75t_SL u_nand_1 (.A(n[0]), .B(b), .Y(n[1]));
  NOR2x1_ASAP7_75t_SL u_nor_0 (.A(n[1]), .B(a), .Y(n[2]));
  BUFx4_ASAP7_75t_SL u_buf_0 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_R u_inv_0 (.A(n[3]), .Y(n[4]));
  INVx2_ASAP7_75t_R u_inv_1 (.A(n[4]), .Y(n[5]));
  AND2x2_ASAP7_75t_L u_and_0 (.A(n[5]), .B(a), .Y(n[6]));
  OR2x2_ASAP7_75t_L u_or_0 (.A(n[6]), .B(b), .Y(n[7]));
  DFFHQNx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(n[7]), .QN(y));
  TIEHIx1_ASAP7_75t_R u_tie_0 (.H());
endmodule
