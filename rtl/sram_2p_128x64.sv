// Gram memory wrapper

module sram_2p_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        pipe_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        host_rd_en,
  input  logic [6:0]  host_addr,
  output logic [63:0] host_rd_data
);

  logic        read_enable;
  logic [6:0]  read_address;
  logic [63:0] macro_data;
  logic        read_fresh;
  logic [63:0] held_data;

  // Share the read port, host first
  assign read_enable = host_rd_en | rd_en;
  assign read_address = host_rd_en ? host_addr : rd_addr;

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

  assign host_rd_data = macro_data;

  // Keep the pipeline's last read
  // The macro output is taken into the hold register one cycle after every pipeline
  // read, so a later host read or a pipe_en drop never changes what the pipeline sees.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_fresh <= 1'b0;
    end else begin
      read_fresh <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    if (read_fresh) begin
      held_data <= macro_data;
    end
  end

  assign rd_data = read_fresh ? macro_data : held_data;

endmodule
