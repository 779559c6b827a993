// Gate-level sync_data with one held bit

module sync_data (clk, rst_n, s_tvalid, s_tready, s_tdata, held);
  input clk;
  input rst_n;
  input s_tvalid;
  output s_tready;
  input [31:0] s_tdata;
  output [7:0] held;
  wire one;
  wire zero;
  wire first_stage;
  wire rst_sync_n;
  wire reset_d;
  wire reset_n;
  wire ready_d;
  wire ready_n;
  wire held_d;
  wire held_n;

  TIEHIx1_ASAP7_75t_L u_tie_high (.H(one));
  TIELOx1_ASAP7_75t_L u_tie_low (.L(zero));

  // Synchronizer and registered reset
  DFFASRHQNx1_ASAP7_75t_L \u_rst_sync.u_stage1  (.CLK(clk), .D(one), .QN(first_stage), .RESETN(rst_n), .SETN(one));
  DFFASRHQNx1_ASAP7_75t_L \u_rst_sync.u_stage2  (.CLK(clk), .D(first_stage), .QN(rst_sync_n), .RESETN(one),
    .SETN(rst_n));
  INVx1_ASAP7_75t_L u_reset_d (.A(rst_sync_n), .Y(reset_d));
  DFFHQNx1_ASAP7_75t_L \reset$_DFF_P_  (.CLK(clk), .D(reset_d), .QN(reset_n));

  // Port register
  AND2x2_ASAP7_75t_L u_ready_d (.A(rst_sync_n), .B(reset_n), .Y(ready_d));
  DFFHQNx1_ASAP7_75t_L \s_tready$_DFF_P_  (.CLK(clk), .D(ready_d), .QN(ready_n));
  INVx1_ASAP7_75t_L u_ready (.A(ready_n), .Y(s_tready));

  // Held bit cleared from the synchronizer output
  AND3x1_ASAP7_75t_L u_held_d (.A(rst_sync_n), .B(reset_n), .C(s_tdata[0]), .Y(held_d));
  DFFHQNx1_ASAP7_75t_L \held[0]$_DFF_P_  (.CLK(clk), .D(held_d), .QN(held_n));
  INVx1_ASAP7_75t_L u_held (.A(held_n), .Y(held[0]));
  assign held[7:1] = {7{zero}};
endmodule
