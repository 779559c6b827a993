// Reset synchronizer with no port behind it

module sync_only (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic rst_sync_n;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_sync_n (rst_sync_n),
    .reset      (reset)
  );

endmodule
