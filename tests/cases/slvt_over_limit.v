// -----------------------------------------------------------------------------
// slvt_over_limit.v: three SLVT cells in ten, over the share
// -----------------------------------------------------------------------------

module slvt_over_limit (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire [7:0] n;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n[0]));
  INVx2_ASAP7_75t_SL u_inv_fast (.A(n[0]), .Y(n[1]));
  BUFx4_ASAP7_75t_SL u_buffer_fast (.A(n[1]), .Y(n[2]));
  INVx1_ASAP7_75t_L u_inv_0 (.A(n[2]), .Y(n[3]));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n[3]), .Y(n[4]));
  AND2x2_ASAP7_75t_L u_and (.A(n[4]), .B(a), .Y(n[5]));
  OR2x2_ASAP7_75t_L u_or (.A(n[5]), .B(b), .Y(n[6]));
  BUFx2_ASAP7_75t_L u_buffer (.A(n[6]), .Y(n[7]));
  DFFHQNx1_ASAP7_75t_L \state_reg[0] (.CLK(clk), .D(n[7]), .QN(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
