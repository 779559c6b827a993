// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 256;
  localparam int MAX_EDGES = 8192;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Chain lengths and output inversions, from the trace of the netlist
  logic [31:0] chain_word [0:CHAINS-1];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        history [CHAINS][MAX_EDGES];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  logic [31:0] lfsr [CHAINS];
  int          edges;
  int          longest;
  int          failed;
  string       chain_file;

  // Both clock ports carry the scan clock in phase, and every functional input is held
  dpd dut (
    .core_clk           (clk),
    .axi_clk            (clk),
    .core_rst_n         (1'b1),
    .axi_rst_n          (1'b1),
    .s_axis_ref1_tvalid (1'b0),
    .s_axis_ref1_tready (),
    .s_axis_ref1_tdata  (32'd0),
    .s_axis_ref2_tvalid (1'b0),
    .s_axis_ref2_tready (),
    .s_axis_ref2_tdata  (32'd0),
    .s_axis_obs_tvalid  (1'b0),
    .s_axis_obs_tready  (),
    .s_axis_obs_tdata   (32'd0),
    .coef_valid         (),
    .coef_ready         (1'b0),
    .coef_index         (),
    .coef_i             (),
    .coef_q             (),
    .s_axi_awaddr       (12'd0),
    .s_axi_awvalid      (1'b0),
    .s_axi_awready      (),
    .s_axi_wdata        (32'd0),
    .s_axi_wstrb        (4'd0),
    .s_axi_wvalid       (1'b0),
    .s_axi_wready       (),
    .s_axi_bresp        (),
    .s_axi_bvalid       (),
    .s_axi_bready       (1'b0),
    .s_axi_araddr       (12'd0),
    .s_axi_arvalid      (1'b0),
    .s_axi_arready      (),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
    .s_axi_rvalid       (),
    .s_axi_rready       (1'b0),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  initial begin
    // Read the traced chains
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("scan: FAIL no +chains file given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_word[chain] = 'x;
    end
    $readmemh(chain_file, chain_word);
    longest = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_word[chain]) || chain_word[chain][31:1] == 0) begin
        $display("scan: FAIL chain %0d has no traced length", chain);
        failed = 1;
      end
      length[chain] = chain_word[chain][31:1];
      inverted[chain] = chain_word[chain][0];
      longest = length[chain] > longest ? length[chain] : longest;
      lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9E37_79B9);
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
    if (failed || longest + PATTERN > MAX_EDGES) begin
      $display("scan: FAIL chains unusable (longest %0d flops)", longest);
      $finish;
    end
    $display("scan: shifting %0d bits through chains of up to %0d flops", longest + PATTERN, longest);

    // Shift: a new bit before each rising edge, scan_out read after it
    edges = 0;
    repeat (longest + PATTERN) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        history[chain][edges] = lfsr[chain][0];
      end
      #2.5 clk = 1'b1;
      edges++;
      #2.5 clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (history[chain][edges - length[chain]] ^ inverted[chain])) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 2) begin
              $display("scan: chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
                       history[chain][edges - length[chain]] ^ inverted[chain]);
            end
          end
        end
      end
      if (edges % 200 == 0) begin
        $display("scan: %0d edges", edges);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d, %4d flops, %s, %0d bits compared, %0d wrong", chain, length[chain],
               inverted[chain] ? "inverted" : "true    ", compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < PATTERN) begin
        $display("scan: FAIL chain %0d, %0d of %0d bits wrong", chain, mismatches[chain], compared[chain]);
        failed = 1;
      end
    end
    if (failed) begin
      $display("scan: shift FAILED");
    end else begin
      $display("scan: shift PASSED");
    end
    $finish;
  end

endmodule
