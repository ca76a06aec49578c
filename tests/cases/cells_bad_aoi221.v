// One wide inverting AND-OR cell (AOI221, five inputs, below unit drive)
module tiny_stage (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;

  INVx1_ASAP7_75t_R u_inv (.A(d), .Y(n1));
  DFFHQNx1_ASAP7_75t_L \u_stage.q_reg (.CLK(clk), .D(n1), .QN(q));
endmodule

module tiny (clk, a, b, addr, y, q);
  input clk;
  input a;
  input b;
  input [6:0] addr;
  output y;
  output [63:0] q;
  wire [1:0] n;
  wire s;

  assign s = 1'b0;

  TAPCELL_ASAP7_75t_R tap_0 ();
  TAPCELL_ASAP7_75t_R tap_1 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
  DECAPx1_ASAP7_75t_R decap_0 ();
  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n[0]));
  AOI221xp5_ASAP7_75t_R u_aoi (.A1(a), .A2(b), .B1(n[0]), .B2(b), .C(a), .Y(n[1]));
  BUFx2_ASAP7_75t_SL u_buf (.A(n[1]), .Y(y));
  XOR2x1_ASAP7_75t_R u_xor (.A(a), .B(n[1]), .Y());
  TIELOx1_ASAP7_75t_R u_tie (.L());
  ICGx1_ASAP7_75t_R \u_reg_port.u_cmd_gate.u_icg (.CLK(clk), .ENA(a), .SE(s), .GCLK());
  OAI21x1_ASAP7_75t_SL u_oai (.A1(a), .A2(b), .B(n[1]), .Y());
  tiny_stage u_stage (.clk(clk), .d(a), .q());
  fakeregfile_128x64 \u_stage_ram.bank[0].u_ram (.clk(clk), .addr(addr), .rd_out(q));
endmodule
