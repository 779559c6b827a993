// Stream sink unit testbench

`timescale 1ns / 1ps

module tb_stream_sink;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        rst = 1'b1;
  logic        s_tvalid = 1'b0;
  logic        s_tready;
  logic [31:0] s_tdata = '0;
  logic        out_valid;
  logic [31:0] out_data;

  int errors = 0;
  int accepted = 0;
  int delivered = 0;
  int closed_cycles = 0;

  always #5 clk = ~clk;

  // Registered reset, as the reset synchronizer drives it
  always_ff @(posedge clk) begin
    rst <= ~rst_sync_n;
  end

  stream_sink dut (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst        (rst),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .s_tdata    (s_tdata),
    .out_valid  (out_valid),
    .out_data   (out_data)
  );

  // Check every edge against the values seen just before it
  logic        prev_sync_n;
  logic        prev_rst;
  logic        prev_valid;
  logic        prev_ready;
  logic [31:0] prev_data;
  logic        expect_ready;
  logic        expect_valid;

  always begin
    @(posedge clk);
    #1;
    if (!$isunknown(prev_rst)) begin
      expect_ready = prev_sync_n & ~prev_rst;
      expect_valid = ~prev_rst & prev_valid & prev_ready;
      if (s_tready !== expect_ready) begin
        $display("ERROR %0t: tready %b, expected %b", $time, s_tready, expect_ready);
        errors++;
      end
      if (out_valid !== expect_valid) begin
        $display("ERROR %0t: out_valid %b, expected %b", $time, out_valid, expect_valid);
        errors++;
      end
      if (expect_valid && out_data !== prev_data) begin
        $display("ERROR %0t: out_data %h, expected %h", $time, out_data, prev_data);
        errors++;
      end
      if (prev_valid && prev_ready) begin
        accepted++;
      end
      if (out_valid) begin
        delivered++;
      end
      if (!s_tready) begin
        closed_cycles++;
      end
    end
  end

  always begin
    @(negedge clk);
    #4;
    prev_sync_n = rst_sync_n;
    prev_rst = rst;
    prev_valid = s_tvalid;
    prev_ready = s_tready;
    prev_data = s_tdata;
  end

  // Drive random traffic after the falling edge
  task automatic traffic(input int cycles, input int gap_percent);
    repeat (cycles) begin
      @(negedge clk);
      s_tvalid = ($urandom_range(99) >= gap_percent);
      s_tdata = $urandom;
    end
  endtask

  // Assert the reset at a random point in a cycle and release it at a falling edge
  task automatic core_reset(input int cycles);
    @(posedge clk);
    #($urandom_range(8) + 1);
    rst_sync_n = 1'b0;
    traffic(cycles, 20);
    rst_sync_n = 1'b1;
  endtask

  initial begin
    $display("stream_sink: reset");
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;

    $display("stream_sink: traffic with gaps");
    traffic(2000, 30);

    $display("stream_sink: resets in mid-traffic");
    for (int r = 0; r < 20; r++) begin
      core_reset($urandom_range(8, 2));
      traffic($urandom_range(40, 1), 10);
    end

    $display("stream_sink: back-to-back traffic");
    traffic(500, 0);

    @(negedge clk);
    s_tvalid = 1'b0;
    repeat (3) @(negedge clk);

    if (accepted != delivered) begin
      $display("ERROR: %0d samples accepted, %0d delivered", accepted, delivered);
      errors++;
    end
    if (accepted < 2000 || closed_cycles < 40) begin
      $display("ERROR: weak run, %0d accepted, %0d closed cycles", accepted, closed_cycles);
      errors++;
    end
    $display("stream_sink: %0d accepted, %0d delivered, %0d closed cycles", accepted, delivered, closed_cycles);
    if (errors == 0) begin
      $display("PASS tb_stream_sink");
    end else begin
      $fatal(1, "FAIL tb_stream_sink: %0d errors", errors);
    end
    $finish;
  end

endmodule
