// AXI4-Stream sink register

module stream_sink (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [31:0] s_tdata,
  output logic        out_valid,
  output logic [31:0] out_data
);

  // Close the port from the first edge after reset assertion, one cycle ahead of rst
  always_ff @(posedge clk) begin
    if (!rst_sync_n || rst) begin
      s_tready <= 1'b0;
    end else begin
      s_tready <= 1'b1;
    end
  end

  // Register the accepted sample
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s_tvalid & s_tready;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= s_tdata;
  end

endmodule
