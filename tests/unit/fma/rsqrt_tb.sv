// Reciprocal square root seed testbench

module rsqrt_tb;

  logic [31:0] d;
  logic [31:0] seed;

  rsqrt_seed dut (
    .d    (d),
    .seed (seed)
  );

  initial begin
    string path;
    string line;
    int    file;
    int    checked;
    int    failures;
    logic [31:0] expected;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end

    // Apply each pivot and compare the seed
    checked = 0;
    failures = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() >= 2 && line.substr(0, 1) != "//") begin
        if ($sscanf(line, "%h %h", d, expected) != 2) begin
          $fatal(1, "FAIL unreadable line in %s: %s", path, line);
        end
        #1;
        checked = checked + 1;
        if (seed !== expected) begin
          failures = failures + 1;
          if (failures <= 10) begin
            $display("FAIL d %08x gives seed %08x, expected %08x", d, seed, expected);
          end
        end
      end
    end
    $fclose(file);

    if (checked == 0) begin
      $fatal(1, "FAIL no seeds in %s", path);
    end
    if (failures != 0) begin
      $fatal(1, "FAIL %0d of %0d seeds differ", failures, checked);
    end
    $display("PASS %0d seeds", checked);
    $finish;
  end

endmodule
