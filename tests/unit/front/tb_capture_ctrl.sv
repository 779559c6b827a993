// Capture controller unit testbench

`timescale 1ns / 1ps

module tb_capture_ctrl;

  import front_ref_pkg::*;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             arm = 1'b0;
  logic [9:0]       delay1 = '0;
  logic [9:0]       delay2 = '0;
  logic             ref1_valid = 1'b0;
  logic [31:0]      ref1_data = '0;
  logic             ref2_valid = 1'b0;
  logic [31:0]      ref2_data = '0;
  logic             obs_valid = 1'b0;
  logic [15:0]      obs1_i = '0;
  logic [15:0]      obs1_q = '0;
  logic [15:0]      obs2_i = '0;
  logic [15:0]      obs2_q = '0;
  logic [3:0]       cap_wr_en;
  logic [3:0][7:0]  cap_wr_addr;
  logic [3:0][31:0] cap_wr_data;
  logic             capture_done;

  always #5 clk = ~clk;

  capture_ctrl dut (
    .clk          (clk),
    .rst          (rst),
    .arm          (arm),
    .delay1       (delay1),
    .delay2       (delay2),
    .ref1_valid   (ref1_valid),
    .ref1_data    (ref1_data),
    .ref2_valid   (ref2_valid),
    .ref2_data    (ref2_data),
    .obs1_valid   (obs_valid),
    .obs1_i       (obs1_i),
    .obs1_q       (obs1_q),
    .obs2_valid   (obs_valid),
    .obs2_i       (obs2_i),
    .obs2_q       (obs2_q),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .capture_done (capture_done)
  );

  // Words sent per stream (0 ref1, 1 ref2, 2 obs1, 3 obs2), by 16-bit index
  logic [31:0] sent_word [4][65536];
  logic [15:0] count [3];

  // Macro model
  logic [31:0] macro_word [4][256];
  int          writes [4];
  logic        written [4][256];

  int errors = 0;
  int captures = 0;
  int done_pulses = 0;
  int wrapped_captures = 0;

  // Keep the streams within a few samples of each other: stream s may send when it is not more
  // than lead[s] samples ahead of the slowest
  int lead [3] = '{4, 4, 4};
  int gap_percent = 20;
  bit streams_on = 1'b0;

  function automatic int signed_distance(input logic [15:0] a, input logic [15:0] b);
    return int'($signed(a - b));
  endfunction

  // Drive the next samples after each falling edge
  always begin
    @(negedge clk);
    if (rst) begin
      ref1_valid = 1'b0;
      ref2_valid = 1'b0;
      obs_valid = 1'b0;
    end else begin
      logic [15:0] slowest;
      logic [2:0]  send;
      slowest = count[0];
      for (int s = 1; s < 3; s++) begin
        if (signed_distance(count[s], slowest) < 0) begin
          slowest = count[s];
        end
      end
      for (int s = 0; s < 3; s++) begin
        send[s] = streams_on && ($urandom_range(99) >= gap_percent) &&
                  (signed_distance(count[s], slowest) < lead[s]);
      end
      ref1_valid = send[0];
      ref2_valid = send[1];
      obs_valid = send[2];
      ref1_data = {16'($urandom), count[0]};
      ref2_data = {16'($urandom), count[1]};
      obs1_i = count[2];
      obs1_q = 16'($urandom);
      obs2_i = ~count[2];
      obs2_q = 16'($urandom);
    end
  end

  // Record samples and writes at each rising edge
  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        count[s] <= '0;
      end
    end else begin
      if (ref1_valid) begin
        sent_word[0][count[0]] <= ref1_data;
        count[0] <= count[0] + 16'd1;
      end
      if (ref2_valid) begin
        sent_word[1][count[1]] <= ref2_data;
        count[1] <= count[1] + 16'd1;
      end
      if (obs_valid) begin
        sent_word[2][count[2]] <= {obs1_q, obs1_i};
        sent_word[3][count[2]] <= {obs2_q, obs2_i};
        count[2] <= count[2] + 16'd1;
      end
    end
  end

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (cap_wr_en[m] === 1'b1) begin
        if (written[m][cap_wr_addr[m]]) begin
          $display("ERROR %0t: macro %0d address %0d written twice", $time, m, cap_wr_addr[m]);
          errors++;
        end
        macro_word[m][cap_wr_addr[m]] <= cap_wr_data[m];
        written[m][cap_wr_addr[m]] <= 1'b1;
        writes[m]++;
      end else if (cap_wr_en[m] !== 1'b0) begin
        $display("ERROR %0t: unknown write enable on macro %0d", $time, m);
        errors++;
      end
    end
    if (capture_done) begin
      done_pulses++;
    end
  end

  task automatic clear_macros();
    for (int m = 0; m < 4; m++) begin
      writes[m] = 0;
      for (int a = 0; a < 256; a++) begin
        written[m][a] = 1'b0;
        macro_word[m][a] = 'x;
      end
    end
  endtask

  // Latest of the three indices, as the reference takes it
  function automatic logic [15:0] latest_index();
    logic [15:0] latest;
    latest = count[0];
    for (int s = 1; s < 3; s++) begin
      if (signed_distance(count[s], latest) > 0) begin
        latest = count[s];
      end
    end
    return latest;
  endfunction

  // Arm one capture, wait for done and check every word. With residue 0 to 255 the capture is
  // armed in a cycle where the latest index has that value modulo 256.
  task automatic capture(input logic [9:0] d1, input logic [9:0] d2, input int residue = -1);
    logic [15:0] start;
    logic [15:0] armed_count [3];
    logic [15:0] first [4];
    int          delay_max;
    int          cycles;
    int          first_done;

    if (writes[0] + writes[1] + writes[2] + writes[3] != 0 || done_pulses != 0) begin
      $display("ERROR: %0d writes and %0d done pulses outside a capture", writes[0] + writes[1] + writes[2] + writes[3],
               done_pulses);
      errors++;
    end
    clear_macros();
    done_pulses = 0;
    @(negedge clk);
    if (residue >= 0) begin
      while (int'(latest_index()) % 256 != residue) begin
        @(negedge clk);
      end
    end
    delay1 = d1;
    delay2 = d2;
    arm = 1'b1;
    #4;
    start = start_index(count[0], count[1], count[2]);
    armed_count = count;
    @(negedge clk);
    arm = 1'b0;

    delay_max = (d1 > d2) ? int'(d1) : int'(d2);
    first[0] = start + 16'(delay_max) - 16'(d1);
    first[1] = start + 16'(delay_max) - 16'(d2);
    first[2] = start + 16'(delay_max);
    first[3] = first[2];
    if (32'(start) + 32'(delay_max) + 255 > 65535) begin
      wrapped_captures++;
    end

    cycles = 0;
    while (done_pulses == 0 && cycles < 8000) begin
      @(negedge clk);
      cycles++;
    end
    first_done = cycles;
    repeat (20) @(negedge clk);

    if (done_pulses != 1) begin
      $display("ERROR: delays %0d %0d gave %0d done pulses after %0d cycles", d1, d2, done_pulses, cycles);
      errors++;
    end
    for (int m = 0; m < 4; m++) begin
      if (writes[m] != 256) begin
        $display("ERROR: delays %0d %0d wrote %0d words into macro %0d", d1, d2, writes[m], m);
        errors++;
      end
      for (int a = 0; a < 256; a++) begin
        logic [15:0] index;
        index = first[m] + 16'(a);
        if (macro_word[m][a] !== sent_word[m][index]) begin
          $display("ERROR: delays %0d %0d macro %0d address %0d holds %h, expected sample %0d (%h)",
                   d1, d2, m, a, macro_word[m][a], index, sent_word[m][index]);
          errors++;
        end
      end
    end

    // Reference sample m must sit beside observation sample m + d
    for (int a = 0; a < 256; a++) begin
      if (16'(macro_word[2][a][15:0] - macro_word[0][a][15:0]) != 16'(d1) ||
          16'(macro_word[2][a][15:0] - macro_word[1][a][15:0]) != 16'(d2)) begin
        $display("ERROR: delays %0d %0d pairing broken at address %0d", d1, d2, a);
        errors++;
        break;
      end
    end
    if (start[7:0] != 8'd0) begin
      $display("ERROR: start %0d not a multiple of 256", start);
      errors++;
    end
    captures++;
    clear_macros();
    done_pulses = 0;
    $display("capture_ctrl: delays %4d %4d, indices %5d %5d %5d, start %5d, done after %4d cycles", d1, d2,
             armed_count[0], armed_count[1], armed_count[2], start, first_done);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  initial begin
    clear_macros();
    repeat (4) @(negedge clk);
    rst = 1'b0;
    streams_on = 1'b1;
    run(50);

    $display("capture_ctrl: fixed delays");
    capture(10'd40, 10'd43);
    capture(10'd43, 10'd40);
    capture(10'd0, 10'd0);
    capture(10'd1, 10'd0);
    capture(10'd0, 10'd1);
    capture(10'd1023, 10'd0);
    capture(10'd0, 10'd1023);
    capture(10'd1, 10'd1023);
    capture(10'd1023, 10'd1023);

    $display("capture_ctrl: same delays armed in different cycles");
    for (int r = 0; r < 6; r++) begin
      run($urandom_range(300));
      capture(10'd17, 10'd300);
    end

    $display("capture_ctrl: observation lagging and leading");
    lead = '{12, 12, 1};
    run(100);
    capture(10'd5, 10'd9);
    lead = '{1, 1, 12};
    run(100);
    capture(10'd9, 10'd5);
    lead = '{4, 4, 4};

    $display("capture_ctrl: latest index next to a multiple of 256, each stream leading");
    for (int leader = 0; leader < 3; leader++) begin
      lead = '{1, 1, 1};
      lead[leader] = 12;
      for (int residue = 250; residue <= 257; residue++) begin
        capture(10'($urandom_range(40)), 10'($urandom_range(40)), residue % 256);
      end
    end
    lead = '{4, 4, 4};

    $display("capture_ctrl: back-to-back streams");
    gap_percent = 0;
    capture(10'd100, 10'd700);
    gap_percent = 50;
    capture(10'd700, 10'd100);
    gap_percent = 20;

    $display("capture_ctrl: index wrap-around");
    while (count[0] < 16'd65000 || count[0] > 16'd65400) begin
      run(1);
    end
    for (int r = 0; r < 4; r++) begin
      capture(10'($urandom), 10'($urandom));
    end

    $display("capture_ctrl: core reset during a capture");
    @(negedge clk);
    delay1 = 10'd3;
    delay2 = 10'd8;
    arm = 1'b1;
    @(negedge clk);
    arm = 1'b0;
    clear_macros();
    done_pulses = 0;
    run(300);
    rst = 1'b1;
    run(4);
    rst = 1'b0;
    clear_macros();
    run(2000);
    if (done_pulses != 0 || writes[0] + writes[1] + writes[2] + writes[3] != 0) begin
      $display("ERROR: capture went on after reset: %0d done, %0d writes", done_pulses,
               writes[0] + writes[1] + writes[2] + writes[3]);
      errors++;
    end
    capture(10'd3, 10'd8);

    $display("capture_ctrl: random delays");
    for (int r = 0; r < 12; r++) begin
      run($urandom_range(200));
      capture(10'($urandom), 10'($urandom));
    end

    $display("capture_ctrl: %0d captures checked, %0d across index wrap-around", captures, wrapped_captures);
    if (captures < 50 || wrapped_captures < 1) begin
      $display("ERROR: stimulus did not reach every case");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_capture_ctrl");
    end else begin
      $fatal(1, "FAIL tb_capture_ctrl: %0d errors", errors);
    end
    $finish;
  end

endmodule
