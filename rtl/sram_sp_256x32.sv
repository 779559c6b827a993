// Capture memory wrapper

module sram_sp_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        pipe_en,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        host_rd_en,
  input  logic [7:0]  host_addr,
  output logic [31:0] host_rd_data
);

  logic        chip_enable;
  logic [7:0]  address;
  logic [31:0] macro_data;
  logic        read_fresh;
  logic [31:0] held_data;

  // Select the port: front end, then host, then pipeline
  assign chip_enable = wr_en | host_rd_en | rd_en;

  always_comb begin
    if (wr_en) begin
      address = wr_addr;
    end else if (host_rd_en) begin
      address = host_addr;
    end else begin
      address = rd_addr;
    end
  end

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (wr_en),
    .addr_in (address),
    .wd_in   (wr_data),
    .rd_out  (macro_data)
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
