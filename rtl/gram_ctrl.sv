// Gram pass sequencing

module gram_ctrl #(
  parameter int LANES = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  pipe_en,
  input  logic                  test_en,
  input  logic                  gram_active,
  output logic                  cap_rd_en,
  output logic [7:0]            cap_rd_addr,
  output logic                  sample_read,
  output logic                  sample_first,
  output logic                  sample_last,
  output logic [4:0]            pass_row_a,
  output logic [4:0]            pass_row_b,
  output logic [LANES-1:0][5:0] pass_col,
  output logic [4:0]            done_row_a,
  output logic [4:0]            done_row_b,
  output logic [LANES-1:0][5:0] done_col,
  output logic [LANES-1:0]      done_valid_a,
  output logic [LANES-1:0]      done_valid_b,
  input  logic                  pass_written,
  output logic                  gram_done
);

  localparam int PASSES = dpd_pass_pkg::passes(LANES);

  logic gclk;

  clock_gate u_cg (
    .clk     (clk),
    .enable  (pipe_en | rst),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // Sweep every pass, two cycles per sample
  logic       running;
  logic       sweeping;
  logic       second;
  logic [7:0] sample;
  logic [7:0] pass_index;
  logic [7:0] written;
  logic       done;
  logic       sweep_end;

  assign sweep_end = sweeping && second && sample == 8'd255;

  always_ff @(posedge gclk) begin
    if (rst) begin
      running <= 1'b0;
      sweeping <= 1'b0;
      second <= 1'b0;
      sample <= '0;
      pass_index <= '0;
    end else if (!running) begin
      if (gram_active && !done) begin
        running <= 1'b1;
        sweeping <= 1'b1;
        second <= 1'b0;
        sample <= '0;
        pass_index <= '0;
      end
    end else if (sweeping) begin
      second <= !second;
      if (second) begin
        sample <= sample + 8'd1;
      end
      if (sweep_end) begin
        if (pass_index == 8'(PASSES - 1)) begin
          sweeping <= 1'b0;
        end else begin
          pass_index <= pass_index + 8'd1;
        end
      end
    end else if (pass_written && written == 8'(PASSES - 1)) begin
      running <= 1'b0;
    end
  end

  // Count the passes written to the Gram macros
  always_ff @(posedge gclk) begin
    if (rst) begin
      written <= '0;
      done <= 1'b0;
    end else begin
      done <= running && pass_written && written == 8'(PASSES - 1);
      if (!running) begin
        written <= '0;
      end else if (pass_written) begin
        written <= written + 8'd1;
      end
    end
  end

  assign gram_done = done & pipe_en;

  // Read one word of every capture macro per sample
  assign sample_read = sweeping & !second;
  assign sample_first = sample == 8'd0;
  assign sample_last = sample == 8'd255;
  assign cap_rd_en = sample_read & pipe_en;
  assign cap_rd_addr = sample;

  // Look up the pass, and keep the swept one for the converter
  dpd_pass_pkg::pass_t entry;
  dpd_pass_pkg::pass_t current;
  dpd_pass_pkg::pass_t finished;

  assign entry = dpd_pass_pkg::pass_entry(LANES, pass_index);

  always_ff @(posedge gclk) begin
    if (rst) begin
      current <= '0;
      finished <= '0;
    end else begin
      current <= entry;
      if (sweep_end) begin
        finished <= current;
      end
    end
  end

  assign pass_row_a = current.row_a;
  assign pass_row_b = current.row_b;
  assign done_row_a = finished.row_a;
  assign done_row_b = finished.row_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign pass_col[lane] = current.col[lane];
    assign done_col[lane] = finished.col[lane];
    assign done_valid_a[lane] = finished.valid_a[lane];
    assign done_valid_b[lane] = finished.valid_b[lane];
  end

endmodule
