// Solver unit bench

`timescale 1ps/1ps

module solver_tb;

  localparam int PERIOD = 1176;
  localparam int LIMIT = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic pipe_en = 1'b1;
  logic solve_active = 1'b0;
  logic [31:0] loading = '0;

  logic [4:0]       rd_en;
  logic [4:0][6:0]  rd_addr;
  logic [4:0][63:0] rd_data;
  logic [4:0]       wr_en;
  logic [4:0][6:0]  wr_addr;
  logic [4:0][63:0] wr_data;
  logic             coef_push;
  logic [4:0]       coef_index;
  logic [31:0]      coef_re;
  logic [31:0]      coef_im;
  logic             solve_done;
  logic             pivot_error;
  logic [4:0]       error_column;

  solver_ctrl dut (
    .clk          (clk),
    .rst          (rst),
    .pipe_en      (pipe_en),
    .test_en      (1'b0),
    .solve_active (solve_active),
    .loading      (loading),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .wr_en        (wr_en),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .coef_push    (coef_push),
    .coef_index   (coef_index),
    .coef_re      (coef_re),
    .coef_im      (coef_im),
    .solve_done   (solve_done),
    .pivot_error  (pivot_error),
    .error_column (error_column)
  );

  always #(PERIOD / 2) clk = !clk;

  // Gram macros behind the project's wrapper and macro model
  logic [63:0] image [0:4][0:127];
  logic [63:0] final_image [0:4][0:127];
  logic [63:0] macro_word [0:4][0:127];
  logic        load_image = 1'b0;

  // With +collide=N the bench writes the word of the Nth read in the same cycle, to show
  // that the collision check fails.
  int         collide_at = 0;
  int         read_count = 0;
  logic [4:0] macro_wr_en;
  logic [4:0][6:0] macro_wr_addr;

  always @(posedge clk) begin
    if (rd_en != 5'd0) begin
      read_count++;
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_gram
    logic [63:0] host_data;
    logic        inject;

    assign inject = collide_at != 0 && read_count == collide_at && rd_en[m];
    assign macro_wr_en[m] = wr_en[m] | inject;
    assign macro_wr_addr[m] = inject ? rd_addr[m] : wr_addr[m];

    sram_2p_128x64 u_gram (
      .clk          (clk),
      .rst          (rst),
      .pipe_en      (pipe_en),
      .wr_en        (macro_wr_en[m]),
      .wr_addr      (macro_wr_addr[m]),
      .wr_data      (wr_data[m]),
      .rd_en        (rd_en[m]),
      .rd_addr      (rd_addr[m]),
      .rd_data      (rd_data[m]),
      .host_rd_en   (1'b0),
      .host_addr    (7'd0),
      .host_rd_data (host_data)
    );

    always @(posedge load_image) begin
      for (int a = 0; a < 128; a++) begin
        u_gram.u_macro.mem[a] = image[m][a];
      end
    end

    always_comb begin
      for (int a = 0; a < 128; a++) begin
        macro_word[m][a] = u_gram.u_macro.mem[a];
      end
    end
  end

  // Case files
  bit          expect_error;
  int          expect_column;
  logic [31:0] expect_re [0:31];
  logic [31:0] expect_im [0:31];

  task automatic read_case(input string directory);
    int          file;
    int          index;
    string       word;
    logic [31:0] value_re;
    logic [31:0] value_im;
    logic [63:0] flat [0:639];

    $readmemh({directory, "/gram.hex"}, flat);
    for (int m = 0; m < 5; m++) begin
      for (int a = 0; a < 128; a++) begin
        image[m][a] = flat[128 * m + a];
      end
    end
    $readmemh({directory, "/final.hex"}, flat);
    for (int m = 0; m < 5; m++) begin
      for (int a = 0; a < 128; a++) begin
        final_image[m][a] = flat[128 * m + a];
      end
    end
    expect_error = 0;
    file = $fopen({directory, "/expect.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s/expect.txt", directory);
    end
    while (!$feof(file)) begin
      if ($fscanf(file, "%s", word) != 1) begin
        break;
      end
      if (word == "loading") begin
        void'($fscanf(file, "%h", loading));
      end else if (word == "error") begin
        void'($fscanf(file, "%d", expect_column));
        expect_error = 1;
      end else if (word == "coef") begin
        void'($fscanf(file, "%d %h %h", index, value_re, value_im));
        expect_re[index] = value_re;
        expect_im[index] = value_im;
      end else begin
        $fatal(1, "FAIL unknown line in expect.txt: %s", word);
      end
    end
    $fclose(file);
  endtask

  // Pipeline enable with random drops, registered as the sequencer drives it. With
  // +hold_push it also drops in every cycle in which a coefficient push is presented.
  int drop_percent = 0;
  int hold_push = 0;

  always @(posedge clk) begin
    pipe_en <= (drop_percent == 0 || $urandom_range(99) >= drop_percent) &&
               !(hold_push != 0 && pipe_en && dut.tag_push[4]);
  end

  // Monitors
  int errors = 0;
  int pushes = 0;
  int next_index = 31;
  int done_count = 0;
  int error_count = 0;
  int cycles = 0;
  int enabled_cycles = 0;
  int late_writes = 0;
  int held_pushes = 0;

  always @(posedge clk) begin
    if (!rst) begin
      for (int m = 0; m < 5; m++) begin
        if (rd_en[m] && macro_wr_en[m] && rd_addr[m] == macro_wr_addr[m]) begin
          $display("FAIL cycle %0d: macro %0d word %0d read and written together", cycles, m, rd_addr[m]);
          errors++;
        end
      end
      if (solve_active) begin
        cycles++;
        enabled_cycles += pipe_en;
      end
      if (!solve_active && rd_en != 5'd0) begin
        $display("FAIL read while no solve is active");
        errors++;
      end
      if ((!solve_active || pivot_error) && wr_en != 5'd0) begin
        late_writes++;
      end
      held_pushes += dut.push && !pipe_en;
      if (coef_push) begin
        pushes++;
        if (expect_error != 0) begin
          $display("FAIL coefficient %0d pushed after a pivot error", coef_index);
          errors++;
        end else if (coef_index != 5'(next_index)) begin
          $display("FAIL pushed index %0d, expected %0d", coef_index, next_index);
          errors++;
        end else if (coef_re != expect_re[next_index] || coef_im != expect_im[next_index]) begin
          $display("FAIL w_%0d is %08h %08h, expected %08h %08h", next_index, coef_re, coef_im,
                   expect_re[next_index], expect_im[next_index]);
          errors++;
        end
        next_index--;
      end
      if (solve_done) begin
        done_count++;
        if (pushes != 32) begin
          $display("FAIL solve_done after %0d pushes", pushes);
          errors++;
        end
      end
      if (pivot_error) begin
        error_count++;
        if (!expect_error) begin
          $display("FAIL pivot error at column %0d", error_column);
          errors++;
        end else if (error_column != 5'(expect_column)) begin
          $display("FAIL pivot error at column %0d, expected %0d", error_column, expect_column);
          errors++;
        end
      end
    end
  end

  // The sequencer leaves the solve phase on either strobe
  always @(posedge clk) begin
    if (solve_done || pivot_error) begin
      solve_active <= 1'b0;
    end
  end

  // Reset the counters, load the image and run one solve until a strobe or the time-out
  task automatic solve_once(input int stop_after);
    pushes = 0;
    next_index = 31;
    done_count = 0;
    error_count = 0;
    cycles = 0;
    enabled_cycles = 0;
    held_pushes = 0;
    load_image = 1'b0;
    @(posedge clk);
    load_image = 1'b1;
    @(posedge clk);
    solve_active <= 1'b1;
    fork
      begin
        wait (done_count + error_count > 0);
      end
      begin
        repeat (stop_after == 0 ? 5 * LIMIT : stop_after) @(posedge clk);
        if (stop_after == 0) begin
          $display("FAIL no solve_done or pivot_error after %0d cycles", 5 * LIMIT);
          errors++;
        end
      end
    join_any
    disable fork;
  endtask

  // Check the strobes, pushes and final macro contents of a finished solve
  task automatic check_solve(input string label);
    repeat (40) @(posedge clk);
    if (expect_error) begin
      if (error_count != 1 || done_count != 0 || pushes != 0) begin
        $display("FAIL %0d pivot errors, %0d done strobes, %0d pushes", error_count, done_count, pushes);
        errors++;
      end
    end else begin
      if (done_count != 1 || error_count != 0 || pushes != 32) begin
        $display("FAIL %0d done strobes, %0d pivot errors, %0d pushes", done_count, error_count, pushes);
        errors++;
      end
      for (int m = 0; m < 5; m++) begin
        for (int a = 0; a < 128; a++) begin
          if (macro_word[m][a] !== final_image[m][a]) begin
            if (errors < 20) begin
              $display("FAIL macro %0d word %0d holds %016h, expected %016h", m, a, macro_word[m][a],
                       final_image[m][a]);
            end
            errors++;
          end
        end
      end
      if (drop_percent == 0 && cycles >= LIMIT) begin
        $display("FAIL the solve took %0d cycles, limit %0d", cycles, LIMIT);
        errors++;
      end
      if (hold_push != 0 && held_pushes < 32) begin
        $display("FAIL only %0d pushes were held by a drop", held_pushes);
        errors++;
      end
    end
    $display("%s: cycles %0d (with pipe_en high %0d), pushes %0d, pushes held by a drop %0d", label,
             cycles, enabled_cycles, pushes, held_pushes);
  endtask

  initial begin
    string directory;
    string drops;
    int    seed;
    int    reset_at = 0;
    int    runs = 1;

    if (!$value$plusargs("case=%s", directory)) begin
      $fatal(1, "FAIL no +case given");
    end
    void'($value$plusargs("drop=%d", drop_percent));
    void'($value$plusargs("hold_push=%d", hold_push));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("collide=%d", collide_at));
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    read_case(directory);
    drops = $sformatf("drop %0d%%", drop_percent);
    if (hold_push != 0) begin
      drops = {drops, " and at every push"};
    end
    $display("case %s: %s, %s", directory, drops,
             expect_error ? $sformatf("expects pivot error at column %0d", expect_column) : "expects 32 coefficients");

    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // A core reset in mid-solve, then a full solve from a fresh image
    if (reset_at != 0) begin
      solve_once(reset_at);
      rst <= 1'b1;
      solve_active <= 1'b0;
      repeat (3) @(posedge clk);
      rst <= 1'b0;
      repeat (20) @(posedge clk);
      if (late_writes != 0) begin
        $display("FAIL writes continued after the reset");
        errors++;
      end
      $display("reset after %0d cycles of the solve, %0d pushes before it", reset_at, pushes);
    end

    for (int run = 1; run <= runs; run++) begin
      solve_once(0);
      check_solve($sformatf("run %0d", run));
    end
    if (late_writes != 0) begin
      $display("FAIL %0d writes from the pivot error strobe on or with no solve active", late_writes);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %s: %0d errors", directory, errors);
    end
    $display("PASS %s", directory);
    $finish;
  end

endmodule
