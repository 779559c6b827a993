// Memory wrapper bench

`timescale 1ps/1ps

module sram_wrappers_tb;

  localparam int PERIOD = 1176;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic pipe_en = 1'b1;

  logic        sp_wr_en = 1'b0;
  logic [7:0]  sp_wr_addr = '0;
  logic [31:0] sp_wr_data = '0;
  logic        sp_rd_en = 1'b0;
  logic [7:0]  sp_rd_addr = '0;
  logic [31:0] sp_rd_data;
  logic        sp_host_rd_en = 1'b0;
  logic [7:0]  sp_host_addr = '0;
  logic [31:0] sp_host_rd_data;

  logic        tp_wr_en = 1'b0;
  logic [6:0]  tp_wr_addr = '0;
  logic [63:0] tp_wr_data = '0;
  logic        tp_rd_en = 1'b0;
  logic [6:0]  tp_rd_addr = '0;
  logic [63:0] tp_rd_data;
  logic        tp_host_rd_en = 1'b0;
  logic [6:0]  tp_host_addr = '0;
  logic [63:0] tp_host_rd_data;

  sram_sp_256x32 u_sp (
    .clk          (clk),
    .rst          (rst),
    .pipe_en      (pipe_en),
    .wr_en        (sp_wr_en),
    .wr_addr      (sp_wr_addr),
    .wr_data      (sp_wr_data),
    .rd_en        (sp_rd_en),
    .rd_addr      (sp_rd_addr),
    .rd_data      (sp_rd_data),
    .host_rd_en   (sp_host_rd_en),
    .host_addr    (sp_host_addr),
    .host_rd_data (sp_host_rd_data)
  );

  sram_2p_128x64 u_tp (
    .clk          (clk),
    .rst          (rst),
    .pipe_en      (pipe_en),
    .wr_en        (tp_wr_en),
    .wr_addr      (tp_wr_addr),
    .wr_data      (tp_wr_data),
    .rd_en        (tp_rd_en),
    .rd_addr      (tp_rd_addr),
    .rd_data      (tp_rd_data),
    .host_rd_en   (tp_host_rd_en),
    .host_addr    (tp_host_addr),
    .host_rd_data (tp_host_rd_data)
  );

  always #(PERIOD / 2) clk = !clk;

  // Reference contents and expected outputs
  // host_rd_data is the macro output, so it follows the last read of either kind.
  logic [31:0] sp_memory [0:255];
  logic [63:0] tp_memory [0:127];
  logic [31:0] sp_pipe_expected;
  logic [31:0] sp_host_expected;
  logic [63:0] tp_pipe_expected;
  logic [63:0] tp_host_expected;
  logic        sp_pipe_known = 1'b0;
  logic        sp_host_known = 1'b0;
  logic        tp_pipe_known = 1'b0;
  logic        tp_host_known = 1'b0;
  int          errors = 0;
  int          held_checks = 0;
  int          host_checks = 0;

  // Update the reference at each edge
  always @(posedge clk) begin
    if (sp_rd_en && !sp_wr_en && !sp_host_rd_en) begin
      sp_pipe_expected <= sp_memory[sp_rd_addr];
      sp_pipe_known <= 1'b1;
      sp_host_expected <= sp_memory[sp_rd_addr];
    end
    if (sp_host_rd_en && !sp_wr_en) begin
      sp_host_expected <= sp_memory[sp_host_addr];
      sp_host_known <= 1'b1;
    end
    if (sp_wr_en) begin
      sp_memory[sp_wr_addr] <= sp_wr_data;
    end
    if (tp_rd_en && !tp_host_rd_en) begin
      tp_pipe_expected <= tp_memory[tp_rd_addr];
      tp_pipe_known <= 1'b1;
      tp_host_expected <= tp_memory[tp_rd_addr];
    end
    if (tp_host_rd_en) begin
      tp_host_expected <= tp_memory[tp_host_addr];
      tp_host_known <= 1'b1;
    end
    if (tp_wr_en) begin
      tp_memory[tp_wr_addr] <= tp_wr_data;
    end
  end

  task automatic check_outputs();
    if (sp_pipe_known) begin
      held_checks++;
      if (sp_rd_data !== sp_pipe_expected) begin
        $display("ERROR %0t: sp rd_data %h, expected %h", $time, sp_rd_data, sp_pipe_expected);
        errors++;
      end
    end
    if (sp_host_known) begin
      host_checks++;
      if (sp_host_rd_data !== sp_host_expected) begin
        $display("ERROR %0t: sp host_rd_data %h, expected %h", $time, sp_host_rd_data, sp_host_expected);
        errors++;
      end
    end
    if (tp_pipe_known) begin
      held_checks++;
      if (tp_rd_data !== tp_pipe_expected) begin
        $display("ERROR %0t: 2p rd_data %h, expected %h", $time, tp_rd_data, tp_pipe_expected);
        errors++;
      end
    end
    if (tp_host_known) begin
      host_checks++;
      if (tp_host_rd_data !== tp_host_expected) begin
        $display("ERROR %0t: 2p host_rd_data %h, expected %h", $time, tp_host_rd_data, tp_host_expected);
        errors++;
      end
    end
  endtask

  task automatic idle_inputs();
    sp_wr_en = 1'b0;
    sp_rd_en = 1'b0;
    sp_host_rd_en = 1'b0;
    tp_wr_en = 1'b0;
    tp_rd_en = 1'b0;
    tp_host_rd_en = 1'b0;
  endtask

  // Drive one random cycle
  // Pipeline accesses only go with pipe_en high and host reads only with pipe_en
  // low, as the sequencer grants them. The front end writes the capture macro only
  // when no read uses it.
  task automatic random_cycle(input int drop_percent);
    idle_inputs();
    pipe_en = ($urandom % 100) >= drop_percent;
    if (pipe_en) begin
      sp_rd_en = $urandom % 2;
      tp_rd_en = $urandom % 2;
    end else begin
      sp_host_rd_en = ($urandom % 3) == 0;
      tp_host_rd_en = ($urandom % 3) == 0;
    end
    sp_rd_addr = $urandom;
    sp_host_addr = $urandom;
    tp_rd_addr = $urandom;
    tp_host_addr = $urandom;
    sp_wr_en = !sp_rd_en && !sp_host_rd_en && ($urandom % 3) == 0;
    sp_wr_addr = $urandom;
    sp_wr_data = $urandom;
    tp_wr_en = ($urandom % 3) == 0;
    tp_wr_addr = $urandom;
    tp_wr_data = {$urandom, $urandom};
    if (tp_wr_en && ((tp_rd_en && tp_wr_addr == tp_rd_addr) || (tp_host_rd_en && tp_wr_addr == tp_host_addr))) begin
      tp_wr_addr = tp_wr_addr + 7'd1;
    end
  endtask

  initial begin
    $display("wrappers: fill both memories");
    idle_inputs();
    repeat (3) @(negedge clk);
    rst = 1'b0;
    for (int word = 0; word < 256; word++) begin
      @(negedge clk);
      idle_inputs();
      sp_wr_en = 1'b1;
      sp_wr_addr = word;
      sp_wr_data = $urandom;
      tp_wr_en = word < 128;
      tp_wr_addr = word;
      tp_wr_data = {$urandom, $urandom};
    end

    $display("wrappers: %0d random cycles with pipe_en drops and host reads", CYCLES);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      random_cycle(cycle < CYCLES / 2 ? 30 : 70);
    end
    @(negedge clk);
    check_outputs();
    idle_inputs();
    pipe_en = 1'b1;

    // Write cycle of the single-port macro keeps the read data
    $display("wrappers: a write cycle keeps the single-port read data");
    @(negedge clk);
    sp_host_rd_en = 1'b1;
    sp_host_addr = 8'd5;
    @(negedge clk);
    idle_inputs();
    sp_wr_en = 1'b1;
    sp_wr_addr = 8'd5;
    sp_wr_data = ~sp_memory[5];
    @(negedge clk);
    idle_inputs();
    check_outputs();

    // Front end write wins over a host read in the same cycle
    $display("wrappers: a front end write wins over a host read");
    sp_wr_en = 1'b1;
    sp_wr_addr = 8'd9;
    sp_wr_data = 32'h1234_5678;
    sp_host_rd_en = 1'b1;
    sp_host_addr = 8'd10;
    @(negedge clk);
    idle_inputs();
    check_outputs();
    sp_host_rd_en = 1'b1;
    sp_host_addr = 8'd9;
    @(negedge clk);
    idle_inputs();
    check_outputs();

    // Same-word read and write of the register file
    $display("wrappers: register file read of the word being written returns X");
    tp_wr_en = 1'b1;
    tp_wr_addr = 7'd17;
    tp_wr_data = '1;
    tp_host_rd_en = 1'b1;
    tp_host_addr = 7'd17;
    @(negedge clk);
    idle_inputs();
    if (tp_host_rd_data !== {64{1'bx}}) begin
      $display("ERROR: same-word read returned %h", tp_host_rd_data);
      errors++;
    end

    $display("wrappers: %0d held-data checks, %0d host checks", held_checks, host_checks);
    if (held_checks < CYCLES || host_checks < CYCLES) begin
      $display("ERROR: too few checks");
      errors++;
    end
    if (errors == 0) begin
      $display("wrappers: PASS");
    end else begin
      $display("wrappers: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
