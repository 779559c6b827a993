// Reset synchronizer bench

`timescale 1ps/1ps

module reset_sync_tb;

  localparam int PERIOD = 1176;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic rst_sync_n;
  logic reset;
  int   errors = 0;

  reset_sync dut (
    .clk        (clk),
    .rst_in_n   (rst_in_n),
    .rst_sync_n (rst_sync_n),
    .reset      (reset)
  );

  always #(PERIOD / 2) clk = !clk;

  task automatic expect_levels(input logic sync_n, input logic registered, input string step);
    if (rst_sync_n !== sync_n || reset !== registered) begin
      $display("ERROR %s: rst_sync_n %b reset %b, expected %b %b", step, rst_sync_n, reset, sync_n, registered);
      errors++;
    end
  endtask

  // Release and assert at several points of the cycle
  task automatic cycle_reset(input int offset);
    @(posedge clk);
    #(offset);
    rst_in_n = 1'b0;
    #1;
    expect_levels(1'b0, 1'b0, "async assertion");
    @(posedge clk);
    #1;
    expect_levels(1'b0, 1'b1, "registered reset after first edge");
    repeat (3) @(posedge clk);
    #(offset);
    rst_in_n = 1'b1;
    @(posedge clk);
    #1;
    expect_levels(1'b0, 1'b1, "first edge after release");
    @(posedge clk);
    #1;
    expect_levels(1'b1, 1'b1, "second edge after release");
    @(posedge clk);
    #1;
    expect_levels(1'b1, 1'b0, "third edge after release");
    repeat (2) @(posedge clk);
    #1;
    expect_levels(1'b1, 1'b0, "idle");
  endtask

  initial begin
    $display("reset_sync: power-up with reset low");
    repeat (2) @(posedge clk);
    #1;
    expect_levels(1'b0, 1'b1, "power-up");
    rst_in_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    expect_levels(1'b1, 1'b0, "power-up release");
    for (int offset = 100; offset < PERIOD; offset += 250) begin
      $display("reset_sync: assert and release %0d ps after the edge", offset);
      cycle_reset(offset);
    end

    // Short pulse between two edges
    $display("reset_sync: pulse shorter than a cycle");
    @(posedge clk);
    #200;
    rst_in_n = 1'b0;
    #300;
    rst_in_n = 1'b1;
    #1;
    expect_levels(1'b0, 1'b0, "pulse");
    @(posedge clk);
    #1;
    expect_levels(1'b0, 1'b1, "pulse first edge");
    @(posedge clk);
    #1;
    expect_levels(1'b1, 1'b1, "pulse second edge");

    if (errors == 0) begin
      $display("reset_sync: PASS");
    end else begin
      $display("reset_sync: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
