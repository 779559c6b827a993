// FP32 multiply-add unit testbench

module fma_tb;

  logic        clk;
  logic        rst;
  logic        pipe_en;
  logic        test_en;
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [31:0] r;

  fp32_fma dut (
    .clk     (clk),
    .rst     (rst),
    .pipe_en (pipe_en),
    .test_en (test_en),
    .a       (a),
    .b       (b),
    .c       (c),
    .r       (r)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  logic [31:0] vector_a [$];
  logic [31:0] vector_b [$];
  logic [31:0] vector_c [$];
  logic [31:0] vector_r [$];

  // Vector index held by each pipeline register, -1 for none
  int stage [5];
  bit failed [];

  initial begin
    string path;
    string line;
    int    file;
    int    fields;
    int    drop_percent;
    int    issued;
    int    checked;
    int    failures;
    int    cycles;
    int    dropped;
    int    burst;
    logic [31:0] field_a;
    logic [31:0] field_b;
    logic [31:0] field_c;
    logic [31:0] field_r;

    // Read the vectors
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors=FILE given");
    end
    if (!$value$plusargs("drop=%d", drop_percent)) begin
      drop_percent = 25;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h", field_a, field_b, field_c, field_r);
      if (fields != 4) begin
        $fatal(1, "FAIL unreadable line %0d in %s: %s", vector_a.size() + 1, path, line);
      end
      vector_a.push_back(field_a);
      vector_b.push_back(field_b);
      vector_c.push_back(field_c);
      vector_r.push_back(field_r);
    end
    $fclose(file);
    if (vector_a.size() == 0) begin
      $fatal(1, "FAIL no vectors in %s", path);
    end
    failed = new[vector_a.size()];
    $display("read %0d vectors from %s, pipe_en dropped in %0d%% of cycles", vector_a.size(), path, drop_percent);

    // Reset, which also opens the clock gates
    rst = 1'b1;
    pipe_en = 1'b0;
    test_en = 1'b0;
    a = '0;
    b = '0;
    c = '0;
    for (int index = 0; index < 5; index++) begin
      stage[index] = -1;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Stream the vectors and check every result bit for bit
    issued = 0;
    checked = 0;
    failures = 0;
    cycles = 0;
    dropped = 0;
    burst = 0;
    while (checked < vector_a.size()) begin
      @(negedge clk);
      cycles++;

      // Compare the result register with the vector four enabled edges back, every cycle
      if (stage[4] >= 0) begin
        if (r !== vector_r[stage[4]] && !failed[stage[4]]) begin
          failed[stage[4]] = 1'b1;
          failures++;
          if (failures <= 10) begin
            $display("FAIL vector %0d: %08x * %08x + %08x gives %08x, expected %08x", stage[4] + 1,
                     vector_a[stage[4]], vector_b[stage[4]], vector_c[stage[4]], r, vector_r[stage[4]]);
          end
        end
      end

      // Drop pipe_en at random, sometimes for a burst, with junk on the operands
      if (burst > 0) begin
        burst--;
        pipe_en = 1'b0;
      end else if (($urandom % 100) < drop_percent) begin
        pipe_en = 1'b0;
        if (($urandom % 16) == 0) begin
          burst = $urandom % 12;
        end
      end else begin
        pipe_en = 1'b1;
      end

      if (pipe_en) begin
        if (stage[4] >= 0) begin
          checked++;
          if (checked % 50000 == 0) begin
            $display("checked %0d of %0d vectors, %0d failures", checked, vector_a.size(), failures);
          end
        end
        for (int index = 4; index > 0; index--) begin
          stage[index] = stage[index - 1];
        end
        if (issued < vector_a.size()) begin
          a = vector_a[issued];
          b = vector_b[issued];
          c = vector_c[issued];
          stage[0] = issued;
          issued++;
        end else begin
          a = $urandom;
          b = $urandom;
          c = $urandom;
          stage[0] = -1;
        end
      end else begin
        dropped++;
        a = $urandom;
        b = $urandom;
        c = $urandom;
      end
    end

    $display("%0d vectors in %0d cycles, pipe_en low in %0d", checked, cycles, dropped);
    if (failures != 0) begin
      $fatal(1, "FAIL %0d of %0d results differ", failures, checked);
    end
    $display("PASS %0d results bit-exact", checked);
    $finish;
  end

endmodule
