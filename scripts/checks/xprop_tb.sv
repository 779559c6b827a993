// Four-state reset testbench

`timescale 1ns/1ps

module xprop_tb;

  localparam real HALF = 0.588;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic        core_clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;

  logic        ref1_tvalid = 1'b0;
  logic        ref1_tready;
  logic [31:0] ref1_tdata = '0;
  logic        ref2_tvalid = 1'b0;
  logic        ref2_tready;
  logic [31:0] ref2_tdata = '0;
  logic        obs_tvalid = 1'b0;
  logic        obs_tready;
  logic [31:0] obs_tdata = '0;

  logic        coef_valid;
  logic        coef_ready = 1'b1;
  logic [5:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready = 1'b0;
  logic [15:0] scan_out;

  dpd dut (
    .core_clk           (core_clk),
    .axi_clk            (axi_clk),
    .core_rst_n         (core_rst_n),
    .axi_rst_n          (axi_rst_n),
    .s_axis_ref1_tvalid (ref1_tvalid),
    .s_axis_ref1_tready (ref1_tready),
    .s_axis_ref1_tdata  (ref1_tdata),
    .s_axis_ref2_tvalid (ref2_tvalid),
    .s_axis_ref2_tready (ref2_tready),
    .s_axis_ref2_tdata  (ref2_tdata),
    .s_axis_obs_tvalid  (obs_tvalid),
    .s_axis_obs_tready  (obs_tready),
    .s_axis_obs_tdata   (obs_tdata),
    .coef_valid         (coef_valid),
    .coef_ready         (coef_ready),
    .coef_index         (coef_index),
    .coef_i             (coef_i),
    .coef_q             (coef_q),
    .s_axi_awaddr       (awaddr),
    .s_axi_awvalid      (awvalid),
    .s_axi_awready      (awready),
    .s_axi_wdata        (wdata),
    .s_axi_wstrb        (wstrb),
    .s_axi_wvalid       (wvalid),
    .s_axi_wready       (wready),
    .s_axi_bresp        (bresp),
    .s_axi_bvalid       (bvalid),
    .s_axi_bready       (bready),
    .s_axi_araddr       (araddr),
    .s_axi_arvalid      (arvalid),
    .s_axi_arready      (arready),
    .s_axi_rdata        (rdata),
    .s_axi_rresp        (rresp),
    .s_axi_rvalid       (rvalid),
    .s_axi_rready       (rready),
    .scan_en            (1'b0),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // Clocks from one source, axi_clk rising with every other core_clk edge
  // Both edges are set in one step, so that no register of either domain sees the
  // other's new value at a shared edge.
  initial begin
    forever begin
      #HALF core_clk = 1'b1;
      axi_clk = 1'b1;
      #HALF core_clk = 1'b0;
      #HALF core_clk = 1'b1;
      #HALF core_clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Control outputs, unknown or floating
  int   checking = 0;
  int   unknown_samples = 0;
  int   core_cycles = 0;
  int   checked_cycles = 0;
  real  known_from = -1.0;

  function automatic string unknown_outputs();
    string names;
    names = "";
    if ($isunknown(ref1_tready)) names = {names, " s_axis_ref1_tready"};
    if ($isunknown(ref2_tready)) names = {names, " s_axis_ref2_tready"};
    if ($isunknown(obs_tready)) names = {names, " s_axis_obs_tready"};
    if ($isunknown(coef_valid)) names = {names, " coef_valid"};
    if ($isunknown(awready)) names = {names, " s_axi_awready"};
    if ($isunknown(wready)) names = {names, " s_axi_wready"};
    if ($isunknown(bvalid)) names = {names, " s_axi_bvalid"};
    if ($isunknown(arready)) names = {names, " s_axi_arready"};
    if ($isunknown(rvalid)) names = {names, " s_axi_rvalid"};
    if (bvalid === 1'b1 && $isunknown(bresp)) names = {names, " s_axi_bresp"};
    if (rvalid === 1'b1 && $isunknown(rresp)) names = {names, " s_axi_rresp"};
    return names;
  endfunction

  // Sample in the middle of every core_clk cycle
  always @(negedge core_clk) begin
    string names;
    core_cycles++;
    names = unknown_outputs();
    if (names == "" && known_from < 0.0) begin
      known_from = $realtime;
    end else if (names != "") begin
      known_from = -1.0;
    end
    if (checking) begin
      checked_cycles++;
    end
    if (checking && names != "") begin
      unknown_samples++;
      if (unknown_samples <= 5) begin
        $display("xprop: FAIL %0.3f ns unknown:%s", $realtime, names);
      end
    end
  end

  // Streams, running from the end of the reset
  logic [31:0] stream_seed = 32'hC0FF_EE01;
  always @(negedge core_clk) begin
    if (checking) begin
      stream_seed = {stream_seed[30:0], stream_seed[31] ^ stream_seed[21] ^ stream_seed[1] ^ stream_seed[0]};
      obs_tvalid <= 1'b1;
      obs_tdata <= stream_seed;
      ref1_tvalid <= core_cycles[0];
      ref1_tdata <= {stream_seed[15:0], stream_seed[31:16]};
      ref2_tvalid <= core_cycles[0];
      ref2_tdata <= ~stream_seed;
      coef_ready <= stream_seed[3];
    end
  end

  // AXI4-Lite transfers, driven between axi_clk edges
  int failures = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    int waited;
    @(negedge axi_clk);
    awaddr <= address;
    awvalid <= 1'b1;
    wdata <= data;
    wstrb <= 4'hF;
    wvalid <= 1'b1;
    bready <= 1'b1;
    waited = 0;
    while ((awvalid || wvalid || !(bvalid === 1'b1)) && waited < 100) begin
      @(posedge axi_clk);
      if (awready === 1'b1) awvalid <= 1'b0;
      if (wready === 1'b1) wvalid <= 1'b0;
      if (bvalid === 1'b1 && !awvalid && !wvalid) break;
      waited++;
      @(negedge axi_clk);
    end
    if (bvalid !== 1'b1) begin
      $display("xprop: FAIL write of 0x%03h got no response", address);
      failures++;
    end else begin
      $display("xprop: write 0x%03h = 0x%08h, bresp %b", address, data, bresp);
      if (bresp !== expected) begin
        $display("xprop: FAIL write of 0x%03h answered %b, expected %b", address, bresp, expected);
        failures++;
      end
    end
    @(negedge axi_clk);
    awvalid <= 1'b0;
    wvalid <= 1'b0;
    bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected_data,
                          input logic [1:0] expected);
    int waited;
    @(negedge axi_clk);
    araddr <= address;
    arvalid <= 1'b1;
    rready <= 1'b1;
    waited = 0;
    while (waited < 100) begin
      @(posedge axi_clk);
      if (arready === 1'b1) arvalid <= 1'b0;
      if (rvalid === 1'b1 && !arvalid) break;
      waited++;
      @(negedge axi_clk);
    end
    if (rvalid !== 1'b1) begin
      $display("xprop: FAIL read of 0x%03h got no response", address);
      failures++;
    end else begin
      $display("xprop: read 0x%03h = 0x%08h, rresp %b", address, rdata, rresp);
      if (rresp !== expected || rdata !== expected_data) begin
        $display("xprop: FAIL read of 0x%03h returned 0x%08h with %b, expected 0x%08h with %b", address, rdata, rresp,
                 expected_data, expected);
        failures++;
      end
    end
    @(negedge axi_clk);
    arvalid <= 1'b0;
    rready <= 1'b0;
  endtask

  initial begin
    $display("xprop: power-up with every register unknown, both resets asserted");

    // Hold each reset for its minimum length, then release it between edges
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        $display("xprop: core_rst_n released at %0.3f ns after %0d core_clk edges", $realtime, CORE_RESET_CYCLES);
      end
      begin
        repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
        @(negedge core_clk);
        axi_rst_n = 1'b1;
        $display("xprop: axi_rst_n released at %0.3f ns after %0d axi_clk edges", $realtime, AXI_RESET_CYCLES);
      end
    join
    checking = 1;
    $display("xprop: checking the control outputs from %0.3f ns (known since %0.3f ns)", $realtime, known_from);

    // Register traffic during the streams, including a start and a refused window read
    repeat (6) @(posedge core_clk);
    axi_read(12'h000, 32'h4450_4401, 2'b00);
    axi_write(12'h010, 32'h3F80_0000, 2'b00);
    axi_read(12'h010, 32'h3F80_0000, 2'b00);
    axi_write(12'h014, 32'h0000_0003, 2'b00);
    axi_write(12'h000, 32'h0000_0001, 2'b10);
    axi_write(12'h008, 32'h0000_0001, 2'b00);
    axi_read(12'h400, 32'h0000_0000, 2'b10);
    axi_read(12'h00C, 32'h0000_0009, 2'b00);
    axi_write(12'h00C, 32'h0000_0700, 2'b00);
    repeat (RUN_CYCLES - 100) @(posedge core_clk);
    @(negedge core_clk);
    @(negedge core_clk);

    $display("xprop: %0d core_clk cycles checked, %0d samples with an unknown control output, %0d failed transfers",
             checked_cycles, unknown_samples, failures);
    if (unknown_samples != 0 || failures != 0) begin
      $display("xprop: FAILED");
    end else begin
      $display("xprop: PASSED");
    end
    $finish;
  end

endmodule
