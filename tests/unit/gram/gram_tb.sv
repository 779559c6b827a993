// Gram array unit testbench

module gram_tb #(
  parameter int LANES = 3
);

  localparam int PASSES = dpd_pass_pkg::passes(LANES);

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic pipe_en = 1'b1;
  logic gram_active = 1'b0;

  always #0.588 clk = !clk;

  // Units wired as in the top level
  logic                        cap_rd_en;
  logic [7:0]                  cap_rd_addr;
  logic [3:0][31:0]            cap_rd_data;
  logic                        sample_read;
  logic                        sample_first;
  logic                        sample_last;
  logic [4:0]                  pass_row_a;
  logic [4:0]                  pass_row_b;
  logic [LANES-1:0][5:0]       pass_col;
  logic [4:0]                  done_row_a;
  logic [4:0]                  done_row_b;
  logic [LANES-1:0][5:0]       done_col;
  logic [LANES-1:0]            done_valid_a;
  logic [LANES-1:0]            done_valid_b;
  logic                        pass_written;
  logic                        gram_done;
  logic                        lane_valid;
  logic                        lane_row_b;
  logic                        lane_first;
  logic                        lane_last;
  logic [31:0]                 bcast_value;
  logic [LANES-1:0][33:0]      column_value;
  logic [LANES-1:0][3:0][47:0] lane_acc;
  logic [LANES-1:0]            lane_done;
  logic [4:0]                  wr_en;
  logic [6:0]                  wr_addr;
  logic [63:0]                 wr_data;

  gram_ctrl #(.LANES(LANES)) u_gram_ctrl (
    .clk          (clk),
    .rst          (rst),
    .pipe_en      (pipe_en),
    .test_en      (1'b0),
    .gram_active  (gram_active),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .sample_read  (sample_read),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .pass_row_a   (pass_row_a),
    .pass_row_b   (pass_row_b),
    .pass_col     (pass_col),
    .done_row_a   (done_row_a),
    .done_row_b   (done_row_b),
    .done_col     (done_col),
    .done_valid_a (done_valid_a),
    .done_valid_b (done_valid_b),
    .pass_written (pass_written),
    .gram_done    (gram_done)
  );

  basis_gen #(.LANES(LANES)) u_basis_gen (
    .clk          (clk),
    .rst          (rst),
    .pipe_en      (pipe_en),
    .test_en      (1'b0),
    .sample_read  (sample_read),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .pass_row_a   (pass_row_a),
    .pass_row_b   (pass_row_b),
    .pass_col     (pass_col),
    .cap_rd_data  (cap_rd_data),
    .lane_valid   (lane_valid),
    .lane_row_b   (lane_row_b),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .bcast_value  (bcast_value),
    .column_value (column_value)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gram_lane u_lane (
      .clk          (clk),
      .rst          (rst),
      .pipe_en      (pipe_en),
      .test_en      (1'b0),
      .in_valid     (lane_valid),
      .in_row_b     (lane_row_b),
      .in_first     (lane_first),
      .in_last      (lane_last),
      .bcast_value  (bcast_value),
      .column_value (column_value[lane]),
      .acc          (lane_acc[lane]),
      .acc_done     (lane_done[lane])
    );
  end

  acc_to_fp32 #(.LANES(LANES)) u_acc_to_fp32 (
    .clk          (clk),
    .rst          (rst),
    .pipe_en      (pipe_en),
    .test_en      (1'b0),
    .lane_acc     (lane_acc),
    .acc_done     (lane_done[0]),
    .done_row_a   (done_row_a),
    .done_row_b   (done_row_b),
    .done_col     (done_col),
    .done_valid_a (done_valid_a),
    .done_valid_b (done_valid_b),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .pass_written (pass_written)
  );

  // Capture macros: the data of an enabled read is valid from the next cycle up to the
  // next enabled cycle, as the wrapper's hold register gives it, and unknown otherwise.
  logic [31:0] capture [0:255][0:3];
  logic        read_pending;
  logic [7:0]  read_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else if (cap_rd_en) begin
      read_pending <= 1'b1;
      read_address <= cap_rd_addr;
    end else if (pipe_en) begin
      read_pending <= 1'b0;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      cap_rd_data[macro] = read_pending ? capture[read_address][macro] : 'x;
    end
  end

  // Drop pipe_en at random when asked
  int unsigned drop_percent;
  int unsigned seed;
  int          drops = 0;

  initial begin
    if (!$value$plusargs("drop=%d", drop_percent)) begin
      drop_percent = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
  end

  always @(posedge clk) begin
    seed = seed * 1103515245 + 12345;
    if (!rst && drop_percent != 0 && (seed >> 16) % 100 < drop_percent) begin
      pipe_en <= 1'b0;
      drops++;
    end else begin
      pipe_en <= 1'b1;
    end
  end

  // Log every macro write and check that it is a clean one-hot strobe
  int log_file;
  int writes = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (!rst && wr_en != '0) begin
      if ($countones(wr_en) != 1 || (^{wr_addr, wr_data}) === 1'bx) begin
        $display("error: bad write strobe %b at %0t", wr_en, $time);
        errors++;
      end
      for (int macro = 0; macro < 5; macro++) begin
        if (wr_en[macro]) begin
          $fdisplay(log_file, "write %0d %0d %016x", macro, wr_addr, wr_data);
        end
      end
      writes++;
    end
  end

  // Check the strobes to ungated logic, and that a reset silences them after its first cycle
  logic rst_held = 1'b0;

  always @(posedge clk) begin
    rst_held <= rst;
    if (rst && rst_held && (cap_rd_en || wr_en != '0 || gram_done)) begin
      $display("error: strobe during reset at %0t", $time);
      errors++;
    end
    if (!rst && !pipe_en && (cap_rd_en || wr_en != '0 || gram_done)) begin
      $display("error: strobe while pipe_en is low at %0t", $time);
      errors++;
    end
    if (!rst && (^{cap_rd_en, wr_en, gram_done}) === 1'bx) begin
      $display("error: unknown strobe at %0t", $time);
      errors++;
    end
  end

  // Run one Gram phase
  string case_file;
  string log_name;
  int    cycles;
  int    enabled_cycles;
  int    dones;
  int    limit;
  int    reset_at;

  initial begin
    if (!$value$plusargs("case=%s", case_file) || !$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "usage: +case=FILE +log=FILE [+drop=PERCENT] [+seed=N] [+reset_at=CYCLES]");
    end
    $readmemh(case_file, capture);
    log_file = $fopen(log_name, "w");
    dones = 0;
    limit = PASSES * 512 + 60;

    repeat (8) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    $display("LANES=%0d: %0d passes, pipe_en drop rate %0d%%", LANES, PASSES, drop_percent);
    gram_active <= 1'b1;

    // Cut the first run with a reset when asked, then start again from the first pass
    if ($value$plusargs("reset_at=%d", reset_at)) begin
      repeat (reset_at) @(posedge clk);
      $display("reset after %0d cycles and %0d writes", reset_at, writes);
      rst <= 1'b1;
      gram_active <= 1'b0;
      repeat (8) @(posedge clk);
      rst <= 1'b0;
      @(posedge clk);
      $fdisplay(log_file, "restart");
      writes = 0;
      gram_active <= 1'b1;
    end
    cycles = 0;
    enabled_cycles = 0;

    while (!gram_done) begin
      @(posedge clk);
      cycles++;
      if (pipe_en) begin
        enabled_cycles++;
      end
      if (cycles % 8192 == 0) begin
        $display("  cycle %0d, %0d writes", cycles, writes);
      end
      if (cycles > 4 * limit) begin
        $fatal(1, "no gram_done after %0d cycles", cycles);
      end
    end
    gram_active <= 1'b0;

    // Expect no further write or done strobe
    repeat (200) begin
      @(posedge clk);
      if (gram_done) begin
        dones++;
      end
    end

    $display("gram phase: %0d cycles, %0d with pipe_en high, limit %0d", cycles, enabled_cycles, limit);
    $display("%0d writes, %0d pipe_en drops", writes, drops);
    if (enabled_cycles > limit) begin
      $display("error: gram phase longer than %0d enabled cycles", limit);
      errors++;
    end
    if (dones != 0) begin
      $display("error: gram_done repeated");
      errors++;
    end
    if (writes != 560) begin
      $display("error: %0d writes, expected 560", writes);
      errors++;
    end
    $fclose(log_file);
    if (errors != 0) begin
      $fatal(1, "%0d errors", errors);
    end
    $finish;
  end

endmodule
