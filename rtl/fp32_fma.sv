// FP32 fused multiply-add

module fp32_fma (
  input  logic        clk,
  input  logic        rst,
  input  logic        pipe_en,
  input  logic        test_en,
  input  logic [31:0] a,
  input  logic [31:0] b,
  input  logic [31:0] c,
  output logic [31:0] r
);

  // The sum window is 78 bits wide. Bit 0 is the sticky bit of the addend, the product
  // occupies bits 50:3, and an addend at or above the product's top sits at bits 76:53.
  // Bit 77 is the sign of the difference.
  localparam int WINDOW = 78;
  localparam int MAGNITUDE = 77;
  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

  // Gate the clock of each pipeline register
  logic operand_clk;
  logic align_clk;
  logic sum_clk;
  logic normal_clk;
  logic result_clk;

  clock_gate u_cg_operand (.clk(clk), .enable(pipe_en | rst), .test_en(test_en), .gclk(operand_clk));
  clock_gate u_cg_align (.clk(clk), .enable(pipe_en | rst), .test_en(test_en), .gclk(align_clk));
  clock_gate u_cg_sum (.clk(clk), .enable(pipe_en | rst), .test_en(test_en), .gclk(sum_clk));
  clock_gate u_cg_normal (.clk(clk), .enable(pipe_en | rst), .test_en(test_en), .gclk(normal_clk));
  clock_gate u_cg_result (.clk(clk), .enable(pipe_en | rst), .test_en(test_en), .gclk(result_clk));

  // Capture the operands
  logic [31:0] a_reg;
  logic [31:0] b_reg;
  logic [31:0] c_reg;

  always_ff @(posedge operand_clk) begin
    a_reg <= a;
    b_reg <= b;
    c_reg <= c;
  end

  // Unpack. The multiplier takes a and b with the hidden bit set whatever the exponent,
  // because gating them on the exponent test would sit ahead of the tree. A zero or
  // subnormal factor clears the product rows after the tree instead.
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_infinite;
  logic        b_infinite;
  logic        c_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_mantissa;
  logic [23:0] b_mantissa;
  logic [23:0] c_mantissa;
  logic        product_sign;
  logic        c_sign;

  assign a_exponent = a_reg[30:23];
  assign b_exponent = b_reg[30:23];
  assign c_exponent = c_reg[30:23];
  assign a_zero = a_exponent == 8'd0;
  assign b_zero = b_exponent == 8'd0;
  assign c_zero = c_exponent == 8'd0;
  assign a_infinite = (a_exponent == 8'hff) && (a_reg[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'hff) && (b_reg[22:0] == 23'd0);
  assign c_infinite = (c_exponent == 8'hff) && (c_reg[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hff) && (a_reg[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hff) && (b_reg[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hff) && (c_reg[22:0] != 23'd0);
  assign a_mantissa = {1'b1, a_reg[22:0]};
  assign b_mantissa = {1'b1, b_reg[22:0]};
  assign c_mantissa = c_zero ? 24'd0 : {1'b1, c_reg[22:0]};
  assign product_sign = a_reg[31] ^ b_reg[31];
  assign c_sign = c_reg[31];

  // Classify special results
  logic product_zero;
  logic product_infinite;
  logic subtract;
  logic special_nan;
  logic special_infinite;
  logic infinite_sign;
  logic zero_negative;

  assign product_zero = a_zero | b_zero;
  assign product_infinite = a_infinite | b_infinite;
  assign subtract = product_sign ^ c_sign;
  assign special_nan = a_nan | b_nan | c_nan
                     | (a_infinite & b_zero) | (a_zero & b_infinite)
                     | (product_infinite & c_infinite & subtract);
  assign special_infinite = product_infinite | c_infinite;
  assign infinite_sign = product_infinite ? product_sign : c_sign;
  assign zero_negative = product_zero & c_zero & product_sign & c_sign;

  // Form the partial products
  logic [47:0] partial [24];

  always_comb begin
    for (int row = 0; row < 24; row++) begin
      partial[row] = a_mantissa[row] ? (48'(b_mantissa) << row) : 48'd0;
    end
  end

  // Reduce the partial products with carry-save adders. Every row is a non-negative part
  // of a product below 2**48, so no carry leaves the 48-bit rows.
  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [47:0] level1 [16];
  logic [47:0] level2 [11];
  logic [47:0] level3 [8];
  logic [47:0] level4 [6];
  logic [47:0] level5 [4];
  logic [47:0] level6 [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  always_comb begin
    // Reduce 24 rows to 16
    for (int group = 0; group < 8; group++) begin
      level1[2 * group] = csa_sum(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
      level1[2 * group + 1] = csa_carry(partial[3 * group], partial[3 * group + 1], partial[3 * group + 2]);
    end

    // Reduce 16 rows to 11
    for (int group = 0; group < 5; group++) begin
      level2[2 * group] = csa_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
      level2[2 * group + 1] = csa_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    end
    level2[10] = level1[15];

    // Reduce 11 rows to 8
    for (int group = 0; group < 3; group++) begin
      level3[2 * group] = csa_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
      level3[2 * group + 1] = csa_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    end
    level3[6] = level2[9];
    level3[7] = level2[10];

    // Reduce 8 rows to 6
    for (int group = 0; group < 2; group++) begin
      level4[2 * group] = csa_sum(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
      level4[2 * group + 1] = csa_carry(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]);
    end
    level4[4] = level3[6];
    level4[5] = level3[7];

    // Reduce 6 rows to 4
    for (int group = 0; group < 2; group++) begin
      level5[2 * group] = csa_sum(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
      level5[2 * group + 1] = csa_carry(level4[3 * group], level4[3 * group + 1], level4[3 * group + 2]);
    end

    // Reduce 4 rows to 3 and 3 to 2
    level6[0] = csa_sum(level5[0], level5[1], level5[2]);
    level6[1] = csa_carry(level5[0], level5[1], level5[2]);
    level6[2] = level5[3];
    product_sum = csa_sum(level6[0], level6[1], level6[2]);
    product_carry = csa_carry(level6[0], level6[1], level6[2]);
  end

  // Align the addend. The shift is the distance of the addend below the top of the
  // window. A negative shift means the product is below a quarter of the addend's
  // last place, so the addend is kept at the top and the window takes its exponent.
  logic signed [10:0] shift_raw;
  logic               addend_top;
  logic               addend_gone;
  logic [100:0]       addend_shifted;
  logic [76:1]        addend_window;
  logic               addend_sticky;
  logic signed [9:0]  top_exponent;

  assign shift_raw = 11'(a_exponent) + 11'(b_exponent) - 11'(c_exponent) - 11'sd100;
  assign addend_top = product_zero | (~c_zero & (shift_raw < 0));
  assign addend_gone = ~addend_top & (shift_raw > 11'sd76);
  assign addend_shifted = {c_mantissa, 77'd0} >> shift_raw[6:0];

  always_comb begin
    if (addend_top) begin
      addend_window = {c_mantissa, 52'd0};
      addend_sticky = 1'b0;
    end else if (addend_gone) begin
      addend_window = 76'd0;
      addend_sticky = ~c_zero;
    end else begin
      addend_window = addend_shifted[100:25];
      addend_sticky = |addend_shifted[24:0];
    end
  end

  // Take the exponent of window bit 76
  assign top_exponent = addend_top ? 10'(c_exponent) : 10'(a_exponent) + 10'(b_exponent) - 10'sd100;

  // Register the product rows and the aligned addend
  logic [47:0]       sum_row;
  logic [47:0]       carry_row;
  logic [76:1]       addend_reg;
  logic              sticky_reg;
  logic              subtract_reg;
  logic              product_sign_reg;
  logic              c_sign_reg;
  logic signed [9:0] align_exponent;
  logic              align_nan;
  logic              align_infinite;
  logic              align_infinite_sign;
  logic              align_zero_negative;

  always_ff @(posedge align_clk) begin
    sum_row <= product_sum & {48{~product_zero}};
    carry_row <= product_carry & {48{~product_zero}};
    addend_reg <= addend_window;
    sticky_reg <= addend_sticky;
    subtract_reg <= subtract;
    product_sign_reg <= product_sign;
    c_sign_reg <= c_sign;
    align_exponent <= top_exponent;
    align_nan <= special_nan;
    align_infinite <= special_infinite;
    align_infinite_sign <= infinite_sign;
    align_zero_negative <= zero_negative;
  end

  // Merge the product rows with the addend, inverted for a subtraction
  logic [WINDOW-1:0] merge_x;
  logic [WINDOW-1:0] merge_y;
  logic [WINDOW-1:0] merge_z;
  logic [WINDOW-1:0] merge_sum;
  logic [WINDOW-1:0] merge_carry;

  assign merge_x = {27'd0, sum_row, 3'd0};
  assign merge_y = {27'd0, carry_row, 3'd0};
  assign merge_z = {1'b0, addend_reg, sticky_reg} ^ {WINDOW{subtract_reg}};
  assign merge_sum = merge_x ^ merge_y ^ merge_z;
  assign merge_carry = ((merge_x & merge_y) | (merge_x & merge_z) | (merge_y & merge_z)) << 1;

  // Add with a parallel-prefix carry tree, giving the sum and the sum plus one
  logic [WINDOW-1:0] bit_generate;
  logic [WINDOW-1:0] bit_propagate;
  logic [WINDOW-1:0] group_generate;
  logic [WINDOW-1:0] group_propagate;
  logic [WINDOW-1:0] sum_plain;
  logic [WINDOW-1:0] sum_plus_one;

  always_comb begin
    bit_generate = merge_sum & merge_carry;
    bit_propagate = merge_sum ^ merge_carry;
    group_generate = bit_generate;
    group_propagate = bit_propagate;
    for (int level = 0; level < 7; level++) begin
      for (int index = WINDOW - 1; index >= (1 << level); index--) begin
        group_generate[index] = group_generate[index] | (group_propagate[index] & group_generate[index - (1 << level)]);
        group_propagate[index] = group_propagate[index] & group_propagate[index - (1 << level)];
      end
    end
    sum_plain[0] = bit_propagate[0];
    sum_plus_one[0] = ~bit_propagate[0];
    for (int index = 1; index < WINDOW; index++) begin
      sum_plain[index] = bit_propagate[index] ^ group_generate[index - 1];
      sum_plus_one[index] = bit_propagate[index] ^ (group_generate[index - 1] | group_propagate[index - 1]);
    end
  end

  // Take the magnitude. A subtraction computes product - addend - 1, so a negative
  // sum is inverted and a non-negative one is taken plus one.
  logic                 negative;
  logic [MAGNITUDE-1:0] magnitude;
  logic                 result_sign;

  assign negative = subtract_reg & sum_plain[WINDOW-1];

  always_comb begin
    if (!subtract_reg) begin
      magnitude = sum_plain[MAGNITUDE-1:0];
    end else if (negative) begin
      magnitude = ~sum_plain[MAGNITUDE-1:0];
    end else begin
      magnitude = sum_plus_one[MAGNITUDE-1:0];
    end
  end

  assign result_sign = negative ? c_sign_reg : product_sign_reg;

  // Register the magnitude
  logic [MAGNITUDE-1:0] magnitude_reg;
  logic                 sum_sign;
  logic signed [9:0]    sum_exponent;
  logic                 sum_nan;
  logic                 sum_infinite;
  logic                 sum_infinite_sign;
  logic                 sum_zero_negative;

  always_ff @(posedge sum_clk) begin
    magnitude_reg <= magnitude;
    sum_sign <= result_sign;
    sum_exponent <= align_exponent;
    sum_nan <= align_nan;
    sum_infinite <= align_infinite;
    sum_infinite_sign <= align_infinite_sign;
    sum_zero_negative <= align_zero_negative;
  end

  // Count leading zeros with a binary tree
  logic [127:0] count_input;
  logic         found [8][128];
  logic [6:0]   zeros [8][128];
  logic [6:0]   leading_zeros;

  assign count_input = {magnitude_reg, 51'd0};

  always_comb begin
    for (int leaf = 0; leaf < 128; leaf++) begin
      found[0][leaf] = count_input[leaf];
      zeros[0][leaf] = 7'd0;
    end
    for (int level = 1; level < 8; level++) begin
      // Clear the unused groups of the level
      for (int group = 0; group < 128; group++) begin
        found[level][group] = 1'b0;
        zeros[level][group] = 7'd0;
      end
      for (int group = 0; group < (128 >> level); group++) begin
        found[level][group] = found[level - 1][2 * group + 1] | found[level - 1][2 * group];
        if (found[level - 1][2 * group + 1]) begin
          zeros[level][group] = zeros[level - 1][2 * group + 1];
        end else begin
          zeros[level][group] = zeros[level - 1][2 * group] | 7'(1 << (level - 1));
        end
      end
    end
    leading_zeros = zeros[7][0];
  end

  // Normalize, largest step first because the count's high bits settle first
  logic [MAGNITUDE-1:0] shift_stage [8];
  logic [MAGNITUDE-1:0] normal;
  logic                 magnitude_zero;
  logic                 normal_sticky;
  logic signed [9:0]    normal_exponent;

  always_comb begin
    shift_stage[7] = magnitude_reg;
    for (int step = 6; step >= 0; step--) begin
      shift_stage[step] = leading_zeros[step] ? (shift_stage[step + 1] << (1 << step)) : shift_stage[step + 1];
    end
    normal = shift_stage[0];
  end

  assign magnitude_zero = ~normal[MAGNITUDE-1];
  assign normal_sticky = |normal[51:0];
  assign normal_exponent = sum_exponent - 10'(leading_zeros);

  // Register the 24 result bits, the guard bit and the sticky bit
  logic [25:0]          normal_reg;
  logic                 normal_sign;
  logic signed [9:0]    normal_exponent_reg;
  logic                 normal_zero;
  logic                 normal_nan;
  logic                 normal_infinite;
  logic                 normal_infinite_sign;
  logic                 normal_zero_negative;

  always_ff @(posedge normal_clk) begin
    normal_reg <= {normal[76:52], normal_sticky};
    normal_sign <= sum_sign;
    normal_exponent_reg <= normal_exponent;
    normal_zero <= magnitude_zero;
    normal_nan <= sum_nan;
    normal_infinite <= sum_infinite;
    normal_infinite_sign <= sum_infinite_sign;
    normal_zero_negative <= sum_zero_negative;
  end

  // Round to nearest even at 24 bits
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [24:0]       rounded;
  logic signed [9:0] rounded_exponent;

  assign guard = normal_reg[1];
  assign sticky = normal_reg[0];
  assign round_up = guard & (sticky | normal_reg[2]);
  assign rounded = {1'b0, normal_reg[25:2]} + 25'(round_up);
  assign rounded_exponent = normal_exponent_reg + 10'(rounded[24]);

  // Pack, flushing results below 2**-126 and saturating at 2**128 to infinity
  logic [31:0] packed_result;

  always_comb begin
    if (normal_nan) begin
      packed_result = QUIET_NAN;
    end else if (normal_infinite) begin
      packed_result = {normal_infinite_sign, 8'hff, 23'd0};
    end else if (normal_zero) begin
      packed_result = {normal_zero_negative, 31'd0};
    end else if (rounded_exponent < 10'sd1) begin
      packed_result = {normal_sign, 31'd0};
    end else if (rounded_exponent > 10'sd254) begin
      packed_result = {normal_sign, 8'hff, 23'd0};
    end else begin
      packed_result = {normal_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  // Register the result
  always_ff @(posedge result_clk) begin
    r <= packed_result;
  end

endmodule
