// Data register behind a reset synchronizer

module sync_data (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  output logic [7:0]  held
);

  logic        rst_sync_n;
  logic        reset;
  logic        sample_valid;
  logic [31:0] sample;

  reset_sync u_rst_sync (
    .clk        (clk),
    .rst_in_n   (rst_n),
    .rst_sync_n (rst_sync_n),
    .reset      (reset)
  );

  stream_sink u_sink (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst        (reset),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .s_tdata    (s_tdata),
    .out_valid  (sample_valid),
    .out_data   (sample)
  );

  // Clear the held byte from the synchronizer output, as only a port register may
  always_ff @(posedge clk) begin
    if (!rst_sync_n || reset) begin
      held <= '0;
    end else if (sample_valid) begin
      held <= sample[7:0];
    end
  end

endmodule
