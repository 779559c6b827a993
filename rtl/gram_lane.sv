// Gram lane

module gram_lane (
  input  logic             clk,
  input  logic             rst,
  input  logic             pipe_en,
  input  logic             test_en,
  input  logic             in_valid,
  input  logic             in_row_b,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [31:0]      bcast_value,
  input  logic [33:0]      column_value,
  output logic [3:0][47:0] acc,
  output logic             acc_done
);

  logic gclk_multiply;
  logic gclk_accumulate;

  clock_gate u_cg_multiply (
    .clk     (clk),
    .enable  (pipe_en | rst),
    .test_en (test_en),
    .gclk    (gclk_multiply)
  );

  clock_gate u_cg_accumulate (
    .clk     (clk),
    .enable  (pipe_en | rst),
    .test_en (test_en),
    .gclk    (gclk_accumulate)
  );

  // Operand registers
  logic               operand_valid;
  logic               operand_row_b;
  logic               operand_first;
  logic               operand_last;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [16:0] y_re;
  logic signed [16:0] y_im;

  always_ff @(posedge gclk_multiply) begin
    if (rst) begin
      operand_valid <= 1'b0;
      operand_row_b <= 1'b0;
      operand_first <= 1'b0;
      operand_last <= 1'b0;
    end else begin
      operand_valid <= in_valid;
      operand_row_b <= in_row_b;
      operand_first <= in_first;
      operand_last <= in_last;
    end
  end

  always_ff @(posedge gclk_multiply) begin
    x_re <= bcast_value[15:0];
    x_im <= bcast_value[31:16];
    y_re <= column_value[16:0];
    y_im <= column_value[33:17];
  end

  // Multiply in two halves of y, since a full 16 x 17 product does not fit one stage
  logic               product_valid;
  logic               product_row_b;
  logic               product_first;
  logic               product_last;
  logic signed [25:0] rr_low;
  logic signed [25:0] ii_low;
  logic signed [25:0] ri_low;
  logic signed [25:0] ir_low;
  logic signed [23:0] rr_high;
  logic signed [23:0] ii_high;
  logic signed [23:0] ri_high;
  logic signed [23:0] ir_high;
  logic signed [9:0]  y_re_low;
  logic signed [9:0]  y_im_low;
  logic signed [7:0]  y_re_high;
  logic signed [7:0]  y_im_high;

  assign y_re_low = {1'b0, y_re[8:0]};
  assign y_im_low = {1'b0, y_im[8:0]};
  assign y_re_high = y_re[16:9];
  assign y_im_high = y_im[16:9];

  always_ff @(posedge gclk_multiply) begin
    if (rst) begin
      product_valid <= 1'b0;
      product_row_b <= 1'b0;
      product_first <= 1'b0;
      product_last <= 1'b0;
    end else begin
      product_valid <= operand_valid;
      product_row_b <= operand_row_b;
      product_first <= operand_first;
      product_last <= operand_last;
    end
  end

  always_ff @(posedge gclk_multiply) begin
    rr_low <= x_re * y_re_low;
    ii_low <= x_im * y_im_low;
    ri_low <= x_re * y_im_low;
    ir_low <= x_im * y_re_low;
    rr_high <= x_re * y_re_high;
    ii_high <= x_im * y_im_high;
    ri_high <= x_re * y_im_high;
    ir_high <= x_im * y_re_high;
  end

  // Combine the halves into real and imaginary parts
  logic               sum_valid;
  logic               sum_row_b;
  logic               sum_first;
  logic               sum_last;
  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  always_ff @(posedge gclk_accumulate) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_row_b <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= product_valid;
      sum_row_b <= product_row_b;
      sum_first <= product_first;
      sum_last <= product_last;
    end
  end

  always_ff @(posedge gclk_accumulate) begin
    sum_re <= ((34'(rr_high) + 34'(ii_high)) <<< 9) + 34'(rr_low) + 34'(ii_low);
    sum_im <= ((34'(ri_high) - 34'(ir_high)) <<< 9) + 34'(ri_low) - 34'(ir_low);
  end

  // Accumulate, starting fresh on the first sample of a pass
  // Rows a and b alternate in every enabled cycle of the Gram phase, so the two
  // accumulators form a two-deep rotation and the older one always belongs to this row.
  logic signed [47:0] newer_re;
  logic signed [47:0] newer_im;
  logic signed [47:0] older_re;
  logic signed [47:0] older_im;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;

  assign base_re = sum_first ? '0 : older_re;
  assign base_im = sum_first ? '0 : older_im;

  always_ff @(posedge gclk_accumulate) begin
    newer_re <= base_re + 48'(sum_re);
    newer_im <= base_im + 48'(sum_im);
    older_re <= newer_re;
    older_im <= newer_im;
  end

  // Flag the pass end once both accumulators hold their totals
  always_ff @(posedge gclk_accumulate) begin
    if (rst) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= sum_valid && sum_row_b && sum_last;
    end
  end

  // Row a is the older total once row b has ended the pass
  assign acc[0] = older_re;
  assign acc[1] = older_im;
  assign acc[2] = newer_re;
  assign acc[3] = newer_im;

endmodule
