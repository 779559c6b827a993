// Coefficient port bench

`timescale 1ps/1ps

module coef_out_tb;

  localparam int PERIOD = 1176;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        rst = 1'b1;
  logic        push = 1'b0;
  logic [4:0]  push_index = '0;
  logic [31:0] push_re = '0;
  logic [31:0] push_im = '0;
  logic        full_next;
  logic        empty;
  logic        coef_valid;
  logic        coef_ready = 1'b0;
  logic [5:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;

  coef_out dut (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst        (rst),
    .push       (push),
    .push_index (push_index),
    .push_re    (push_re),
    .push_im    (push_im),
    .full_next  (full_next),
    .empty      (empty),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_index (coef_index),
    .coef_i     (coef_i),
    .coef_q     (coef_q)
  );

  always #(PERIOD / 2) clk = !clk;

  int errors = 0;

  // Reference conversion by integer division
  function automatic logic [17:0] reference(input logic [31:0] value);
    longint mantissa;
    longint quotient;
    longint remainder;
    longint half;
    longint result;
    int     exponent;
    int     shift;
    exponent = value[30:23];
    if (exponent == 255 && value[22:0] != 0) begin
      return 18'd0;
    end
    if (exponent == 255 || exponent >= 134) begin
      return value[31] ? 18'h20000 : 18'h1FFFF;
    end
    if (exponent == 0) begin
      return 18'd0;
    end
    mantissa = 64'd8388608 + value[22:0];
    shift = 134 - exponent;
    if (shift > 40) begin
      quotient = 0;
    end else begin
      quotient = mantissa >> shift;
      remainder = mantissa - (quotient << shift);
      half = 64'd1 << (shift - 1);
      if (remainder > half || (remainder == half && quotient[0])) begin
        quotient++;
      end
    end
    result = value[31] ? -quotient : quotient;
    if (result > 131071) begin
      result = 131071;
    end
    if (result < -131072) begin
      result = -131072;
    end
    return result[17:0];
  endfunction

  // Known conversions
  logic [31:0] known_input [0:17] = '{
    32'h3F80_0000, 32'hBF80_0000, 32'h4000_0000, 32'hC000_0000, 32'h3FFF_FFFF, 32'hBFFF_FFFF,
    32'h3700_0000, 32'h37C0_0000, 32'h3780_0000, 32'h37A0_0000, 32'h7F80_0000, 32'hFF80_0000,
    32'h7FC0_0000, 32'h8000_0000, 32'h0000_0001, 32'h3820_0000, 32'h3F00_0000, 32'hBEFF_FFFF
  };
  logic [17:0] known_output [0:17] = '{
    18'h10000, 18'h30000, 18'h1FFFF, 18'h20000, 18'h1FFFF, 18'h20000,
    18'h00000, 18'h00002, 18'h00001, 18'h00001, 18'h1FFFF, 18'h20000,
    18'h00000, 18'h00000, 18'h00000, 18'h00002, 18'h08000, 18'h38000
  };

  // Occupancy model and expected order
  logic [40:0] expected [$];
  int          occupancy = 0;
  int          sent = 0;
  int          received = 0;
  int          stall_cycles = 0;
  logic        pipe_en = 1'b1;
  logic        was_waiting = 1'b0;
  logic [40:0] waiting_word;

  always @(posedge clk) begin
    if (!rst && rst_sync_n) begin
      if (push && occupancy == 2) begin
        $display("ERROR %0t: push into a full buffer", $time);
        errors++;
      end
      if (full_next !== (occupancy - (coef_valid && coef_ready) + push == 2)) begin
        $display("ERROR %0t: full_next %b with occupancy %0d", $time, full_next, occupancy);
        errors++;
      end
      if (empty !== (occupancy == 0) || coef_valid !== (occupancy != 0)) begin
        $display("ERROR %0t: empty %b coef_valid %b with occupancy %0d", $time, empty, coef_valid, occupancy);
        errors++;
      end
      if (coef_valid && coef_ready) begin
        if (expected.size() == 0 || {coef_index[4:0], coef_i, coef_q} !== expected[0]) begin
          $display("ERROR %0t: sent %h %h %h", $time, coef_index, coef_i, coef_q);
          errors++;
        end else begin
          void'(expected.pop_front());
        end
        if (coef_index[5] !== 1'b0) begin
          $display("ERROR %0t: coef_index bit 5 set", $time);
          errors++;
        end
        received++;
      end
      if (was_waiting && {coef_valid, coef_index[4:0], coef_i, coef_q} !== {1'b1, waiting_word}) begin
        $display("ERROR %0t: output changed while coef_ready was low", $time);
        errors++;
      end
      was_waiting = coef_valid && !coef_ready;
      waiting_word = {coef_index[4:0], coef_i, coef_q};
      if (push) begin
        expected.push_back({push_index, reference(push_re), reference(push_im)});
        sent++;
      end
      occupancy = occupancy - (coef_valid && coef_ready) + push;
      pipe_en <= !full_next;
      if (full_next) begin
        stall_cycles++;
      end
    end else begin
      was_waiting = 1'b0;
    end
  end

  // Drive a stream of coefficients
  task automatic stream(input int count, input int ready_percent, input int push_percent, input logic random_values);
    int index;
    index = 31;
    while (count > 0) begin
      @(negedge clk);
      coef_ready = ($urandom % 100) < ready_percent;
      push = pipe_en && ($urandom % 100) < push_percent;
      push_index = index;
      if (random_values) begin
        push_re = {1'($urandom % 2), 8'(100 + $urandom % 40), 23'($urandom)};
        push_im = $urandom;
      end else begin
        push_re = known_input[index % 18];
        push_im = known_input[(index + 5) % 18];
      end
      if (push) begin
        index = index == 0 ? 31 : index - 1;
        count--;
      end
    end
    @(negedge clk);
    push = 1'b0;
  endtask

  task automatic drain();
    coef_ready = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  initial begin
    $display("coef_out: reference conversion against known values");
    for (int item = 0; item < 18; item++) begin
      if (reference(known_input[item]) !== known_output[item]) begin
        $display("ERROR: reference of %h is %h, expected %h", known_input[item], reference(known_input[item]),
                 known_output[item]);
        errors++;
      end
    end

    repeat (2) @(negedge clk);
    rst_sync_n = 1'b1;
    @(negedge clk);
    rst = 1'b0;

    $display("coef_out: known values, ready always high");
    stream(64, 100, 100, 1'b0);
    drain();
    if (stall_cycles != 0) begin
      $display("ERROR: %0d stalls with coef_ready high", stall_cycles);
      errors++;
    end

    $display("coef_out: random values with back-pressure");
    stream(4000, 40, 80, 1'b1);
    drain();
    stream(4000, 90, 50, 1'b1);
    drain();
    stream(2000, 5, 100, 1'b0);
    drain();

    $display("coef_out: core reset with a full buffer");
    coef_ready = 1'b0;
    stream(2, 0, 100, 1'b1);
    @(negedge clk);
    if (!coef_valid || !full_next) begin
      $display("ERROR: buffer not full before reset");
      errors++;
    end
    #100;
    rst_sync_n = 1'b0;
    @(posedge clk);
    #1;
    if (coef_valid !== 1'b0) begin
      $display("ERROR: coef_valid high after the first edge of reset");
      errors++;
    end
    expected.delete();
    occupancy = 0;
    @(negedge clk);
    rst = 1'b1;
    rst_sync_n = 1'b1;
    coef_ready = 1'b1;
    repeat (2) @(negedge clk);
    if (coef_valid !== 1'b0) begin
      $display("ERROR: coef_valid high while rst");
      errors++;
    end
    rst = 1'b0;
    stream(40, 50, 70, 1'b1);
    drain();

    $display("coef_out: %0d pushed, %0d sent, %0d left", sent, received, expected.size());
    if (expected.size() != 0 || received < 10000) begin
      $display("ERROR: coefficients lost");
      errors++;
    end
    if (errors == 0) begin
      $display("coef_out: PASS");
    end else begin
      $display("coef_out: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
