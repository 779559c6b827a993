// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_sync_n,
  output logic reset
);

  logic first_stage;

  // The cell stores the inverse of D. While rst_in_n is low the first stage is
  // preset (QN = 1) and the second cleared (QN = 0), so rst_sync_n falls at once
  // and rises on the second clock edge after release.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_stage)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (first_stage),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (rst_sync_n)
  );

  // Register the reset for the logic
  always_ff @(posedge clk) begin
    reset <= !rst_sync_n;
  end

endmodule
