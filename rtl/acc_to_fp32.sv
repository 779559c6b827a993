// Accumulator to FP32 converter

module acc_to_fp32 #(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         pipe_en,
  input  logic                         test_en,
  input  logic [LANES-1:0][3:0][47:0]  lane_acc,
  input  logic                         acc_done,
  input  logic [4:0]                   done_row_a,
  input  logic [4:0]                   done_row_b,
  input  logic [LANES-1:0][5:0]        done_col,
  input  logic [LANES-1:0]             done_valid_a,
  input  logic [LANES-1:0]             done_valid_b,
  output logic [4:0]                   wr_en,
  output logic [6:0]                   wr_addr,
  output logic [63:0]                  wr_data,
  output logic                         pass_written
);

  localparam int STEPS = 4 * LANES;
  localparam int STEP_BITS = $clog2(STEPS);

  logic gclk_convert;

  clock_gate u_cg_convert (
    .clk     (clk),
    .enable  (pipe_en | rst),
    .test_en (test_en),
    .gclk    (gclk_convert)
  );

  // Copy the accumulators at the end of a pass, then shift one part out per cycle
  logic [STEPS-1:0][47:0] shadow;
  logic [4:0]             row_a;
  logic [4:0]             row_b;
  logic [LANES-1:0][5:0]  col;
  logic [LANES-1:0]       valid_a;
  logic [LANES-1:0]       valid_b;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_shadow
    logic gclk_shadow;

    clock_gate u_cg_shadow (
      .clk     (clk),
      .enable  (pipe_en | rst),
      .test_en (test_en),
      .gclk    (gclk_shadow)
    );

    logic [3:0][47:0] copy;

    for (genvar part = 0; part < 4; part++) begin : g_part
      localparam int INDEX = 4 * lane + part;

      if (INDEX < STEPS - 1) begin : g_shift
        always_ff @(posedge gclk_shadow) begin
          copy[part] <= acc_done ? lane_acc[lane][part] : shadow[INDEX + 1];
        end
      end else begin : g_end
        always_ff @(posedge gclk_shadow) begin
          if (acc_done) begin
            copy[part] <= lane_acc[lane][part];
          end
        end
      end

      assign shadow[INDEX] = copy[part];
    end
  end

  always_ff @(posedge gclk_convert) begin
    if (rst) begin
      row_a <= '0;
      row_b <= '0;
      col <= '0;
      valid_a <= '0;
      valid_b <= '0;
    end else if (acc_done) begin
      row_a <= done_row_a;
      row_b <= done_row_b;
      col <= done_col;
      valid_a <= done_valid_a;
      valid_b <= done_valid_b;
    end
  end

  // Step through the real and imaginary parts of every lane's two entries
  logic                 busy;
  logic [STEP_BITS-1:0] step;
  logic                 step_last;

  assign step_last = step == STEP_BITS'(STEPS - 1);

  always_ff @(posedge gclk_convert) begin
    if (rst) begin
      busy <= 1'b0;
      step <= '0;
    end else if (acc_done) begin
      busy <= 1'b1;
      step <= '0;
    end else if (busy) begin
      busy <= !step_last;
      step <= step + STEP_BITS'(1);
    end
  end

  // Pick the value, its entry and whether the stored word is the conjugate
  logic [1:0]  step_lane;
  logic        step_row_b;
  logic        step_im;
  logic [5:0]  step_row;
  logic [5:0]  step_col;
  logic        step_valid;
  logic        step_mirror;

  assign step_lane = 2'(step >> 2);
  assign step_row_b = step[1];
  assign step_im = step[0];
  assign step_row = {1'b0, step_row_b ? row_b : row_a};
  assign step_col = col[step_lane];
  assign step_valid = step_row_b ? valid_b[step_lane] : valid_a[step_lane];
  assign step_mirror = step_row > step_col;

  logic               pick_busy;
  logic               pick_im;
  logic               pick_last;
  logic               pick_write;
  logic               pick_negate;
  dpd_pkg::gram_loc_t pick_loc;
  logic [47:0]        pick_value;

  always_ff @(posedge gclk_convert) begin
    if (rst) begin
      pick_busy <= 1'b0;
    end else begin
      pick_busy <= busy;
    end
  end

  always_ff @(posedge gclk_convert) begin
    pick_im <= step_im;
    pick_last <= step_last;
    pick_write <= step_valid;
    pick_negate <= step_im & step_mirror;
    pick_loc <= dpd_pkg::gram_addr(step_row, step_col);
    pick_value <= shadow[0];
  end

  // Take the magnitude
  logic               magnitude_busy;
  logic               magnitude_im;
  logic               magnitude_last;
  logic               magnitude_write;
  logic               magnitude_sign;
  logic               magnitude_zero;
  dpd_pkg::gram_loc_t magnitude_loc;
  logic [47:0]        magnitude;

  always_ff @(posedge gclk_convert) begin
    if (rst) begin
      magnitude_busy <= 1'b0;
    end else begin
      magnitude_busy <= pick_busy;
    end
  end

  always_ff @(posedge gclk_convert) begin
    magnitude_im <= pick_im;
    magnitude_last <= pick_last;
    magnitude_write <= pick_write;
    magnitude_sign <= pick_value[47] ^ pick_negate;
    magnitude_zero <= pick_value == '0;
    magnitude_loc <= pick_loc;
    magnitude <= pick_value[47] ? -pick_value : pick_value;
  end

  // Normalize so that the leading one is bit 47
  logic [5:0]  leading_zeros;
  logic [47:0] shifted;

  always_comb begin
    leading_zeros = '0;
    for (int bit_index = 0; bit_index < 48; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 6'(47 - bit_index);
      end
    end
  end

  assign shifted = magnitude << leading_zeros;

  logic               norm_busy;
  logic               norm_im;
  logic               norm_last;
  logic               norm_write;
  logic               norm_sign;
  logic               norm_zero;
  dpd_pkg::gram_loc_t norm_loc;
  logic [24:0]        norm_mantissa;
  logic               norm_sticky;
  logic [7:0]         norm_exponent;

  always_ff @(posedge gclk_convert) begin
    if (rst) begin
      norm_busy <= 1'b0;
    end else begin
      norm_busy <= magnitude_busy;
    end
  end

  // The value is scaled by 2**-30, so a leading one at bit 47 has exponent 17, biased 144
  always_ff @(posedge gclk_convert) begin
    norm_im <= magnitude_im;
    norm_last <= magnitude_last;
    norm_write <= magnitude_write;
    norm_sign <= magnitude_sign;
    norm_zero <= magnitude_zero;
    norm_loc <= magnitude_loc;
    norm_mantissa <= shifted[47:23];
    norm_sticky <= |shifted[22:0];
    norm_exponent <= 8'd144 - 8'(leading_zeros);
  end

  // Round to nearest even and pack
  logic        round_up;
  logic [24:0] rounded;
  logic [7:0]  exponent;
  logic [22:0] fraction;
  logic [31:0] single;

  assign round_up = norm_mantissa[0] & (norm_sticky | norm_mantissa[1]);
  assign rounded = {1'b0, norm_mantissa[24:1]} + 25'(round_up);
  assign exponent = norm_exponent + 8'(rounded[24]);
  assign fraction = rounded[24] ? 23'd0 : rounded[22:0];
  assign single = norm_zero ? 32'd0 : {norm_sign, exponent, fraction};

  logic [31:0] real_part;
  logic        write;
  logic        written;

  always_ff @(posedge gclk_convert) begin
    if (norm_busy && !norm_im) begin
      real_part <= single;
    end
  end

  always_ff @(posedge gclk_convert) begin
    if (rst) begin
      write <= 1'b0;
      written <= 1'b0;
    end else begin
      write <= norm_busy && norm_im && norm_write;
      written <= norm_busy && norm_last;
    end
  end

  logic [2:0] write_macro;

  always_ff @(posedge gclk_convert) begin
    if (norm_busy && norm_im) begin
      write_macro <= norm_loc.macro;
      wr_addr <= norm_loc.addr;
      wr_data <= {single, real_part};
    end
  end

  // Qualify the macro write and the pass strobe with the enable
  for (genvar m = 0; m < 5; m++) begin : g_write
    assign wr_en[m] = write && pipe_en && write_macro == 3'(m);
  end

  assign pass_written = written;

endmodule
