// Kit cells that the RTL instantiates

module ICGx2_ASAP7_75t_L (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  icg_model u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

endmodule

module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  dffasrhqn_model u_model (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));

endmodule
