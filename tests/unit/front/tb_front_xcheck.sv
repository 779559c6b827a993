// Front end four-state reset check

`timescale 1ns / 1ps

module tb_front_xcheck;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    rst <= ~rst_sync_n;
  end

  logic [2:0]       s_tvalid;
  logic [2:0]       s_tready;
  logic [2:0][31:0] s_tdata;
  logic [2:0]       sink_valid;
  logic [2:0][31:0] sink_data;

  stream_sink u_ref1 (
    .clk (clk), .rst_sync_n (rst_sync_n), .rst (rst),
    .s_tvalid (s_tvalid[0]), .s_tready (s_tready[0]), .s_tdata (s_tdata[0]),
    .out_valid (sink_valid[0]), .out_data (sink_data[0])
  );

  stream_sink u_ref2 (
    .clk (clk), .rst_sync_n (rst_sync_n), .rst (rst),
    .s_tvalid (s_tvalid[1]), .s_tready (s_tready[1]), .s_tdata (s_tdata[1]),
    .out_valid (sink_valid[1]), .out_data (sink_data[1])
  );

  stream_sink u_obs (
    .clk (clk), .rst_sync_n (rst_sync_n), .rst (rst),
    .s_tvalid (s_tvalid[2]), .s_tready (s_tready[2]), .s_tdata (s_tdata[2]),
    .out_valid (sink_valid[2]), .out_data (sink_data[2])
  );

  logic        mix_valid;
  logic        mix_keep;
  logic [15:0] mix1_i;
  logic [15:0] mix1_q;
  logic [15:0] mix2_i;
  logic [15:0] mix2_q;
  logic        dec1_valid;
  logic [15:0] dec1_i;
  logic [15:0] dec1_q;
  logic        dec2_valid;
  logic [15:0] dec2_i;
  logic [15:0] dec2_q;

  band_split u_split (
    .clk (clk), .rst (rst), .in_valid (sink_valid[2]), .in_data (sink_data[2]),
    .out_valid (mix_valid), .out_keep (mix_keep),
    .band1_i (mix1_i), .band1_q (mix1_q), .band2_i (mix2_i), .band2_q (mix2_q)
  );

  halfband_decim u_decim1 (
    .clk (clk), .rst (rst), .test_en (1'b0), .in_valid (mix_valid), .in_keep (mix_keep), .in_i (mix1_i), .in_q (mix1_q),
    .out_valid (dec1_valid), .out_i (dec1_i), .out_q (dec1_q)
  );

  halfband_decim u_decim2 (
    .clk (clk), .rst (rst), .test_en (1'b0), .in_valid (mix_valid), .in_keep (mix_keep), .in_i (mix2_i), .in_q (mix2_q),
    .out_valid (dec2_valid), .out_i (dec2_i), .out_q (dec2_q)
  );

  logic             arm;
  logic [3:0]       cap_wr_en;
  logic [3:0][7:0]  cap_wr_addr;
  logic [3:0][31:0] cap_wr_data;
  logic             capture_done;

  capture_ctrl u_capture (
    .clk (clk), .rst (rst), .arm (arm), .delay1 (10'd5), .delay2 (10'd9),
    .ref1_valid (sink_valid[0]), .ref1_data (sink_data[0]),
    .ref2_valid (sink_valid[1]), .ref2_data (sink_data[1]),
    .obs1_valid (dec1_valid), .obs1_i (dec1_i), .obs1_q (dec1_q),
    .obs2_valid (dec2_valid), .obs2_i (dec2_i), .obs2_q (dec2_q),
    .cap_wr_en (cap_wr_en), .cap_wr_addr (cap_wr_addr), .cap_wr_data (cap_wr_data),
    .capture_done (capture_done)
  );

  int errors = 0;
  int checks = 0;
  int writes = 0;
  int done_pulses = 0;
  bit checking = 1'b0;

  // Control outputs must be known from the end of reset; data must be known when written
  always @(negedge clk) begin
    if (checking) begin
      checks++;
      // Test each signal alone; this simulator misreads a concatenation of packed arrays here
      if ($isunknown(s_tready) || $isunknown(sink_valid) || $isunknown(mix_valid) || $isunknown(mix_keep) ||
          $isunknown(dec1_valid) || $isunknown(dec2_valid) || $isunknown(cap_wr_en) || $isunknown(capture_done)) begin
        $display("ERROR %0t: unknown control output", $time);
        errors++;
      end
      for (int m = 0; m < 4; m++) begin
        if (cap_wr_en[m] === 1'b1) begin
          writes++;
          if ($isunknown(cap_wr_addr[m]) || $isunknown(cap_wr_data[m])) begin
            $display("ERROR %0t: unknown write to macro %0d", $time, m);
            errors++;
          end
        end
      end
      if (capture_done === 1'b1) begin
        done_pulses++;
      end
    end
  end

  initial begin
    $display("front_xcheck: reset with unknown inputs");
    s_tvalid = 'x;
    s_tdata = 'x;
    arm = 1'b0;
    repeat (8) @(negedge clk);
    rst_sync_n = 1'b1;
    s_tvalid = '0;
    @(negedge clk);
    checking = 1'b1;

    $display("front_xcheck: traffic and one capture");
    repeat (200) begin
      @(negedge clk);
      s_tvalid = {1'b1, 2'($urandom)};
      s_tdata = {$urandom, $urandom, $urandom};
    end
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    repeat (3000) begin
      @(negedge clk);
      s_tvalid = {1'b1, 1'b1, 1'b1};
      s_tdata = {$urandom, $urandom, $urandom};
    end

    $display("front_xcheck: %0d cycles checked, %0d macro writes, %0d done pulses", checks, writes, done_pulses);
    if (writes != 1024 || done_pulses != 1) begin
      $display("ERROR: capture incomplete");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_front_xcheck");
    end else begin
      $fatal(1, "FAIL tb_front_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule
