// Half-band decimator, 23 taps

module halfband_decim (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic        in_keep,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // Coefficients as signed powers of two. Pair j holds taps 2j and 22 - 2j, pair 6 the centre tap 11.
  //   pair 0: -147 = -128 - 16 - 4 + 1
  //   pair 1:  379 =  256 + 128 - 4 - 1
  //   pair 2: -792 = -512 - 256 - 16 - 8
  //   pair 3: 1531 = 1024 + 512 - 4 - 1
  //   pair 4: -3119 = -2048 - 1024 - 64 + 16 + 1
  //   pair 5: 10340 = 8192 + 2048 + 64 + 32 + 4
  //   pair 6: 16384
  localparam int TERMS = 27;

  typedef struct packed {
    logic       negative;
    logic [2:0] pair;
    logic [3:0] shift;
  } term_t;

  function automatic term_t term(input int t);
    case (t)
      0: return '{1'b1, 3'd0, 4'd7};
      1: return '{1'b1, 3'd0, 4'd4};
      2: return '{1'b1, 3'd0, 4'd2};
      3: return '{1'b0, 3'd0, 4'd0};
      4: return '{1'b0, 3'd1, 4'd8};
      5: return '{1'b0, 3'd1, 4'd7};
      6: return '{1'b1, 3'd1, 4'd2};
      7: return '{1'b1, 3'd1, 4'd0};
      8: return '{1'b1, 3'd2, 4'd9};
      9: return '{1'b1, 3'd2, 4'd8};
      10: return '{1'b1, 3'd2, 4'd4};
      11: return '{1'b1, 3'd2, 4'd3};
      12: return '{1'b0, 3'd3, 4'd10};
      13: return '{1'b0, 3'd3, 4'd9};
      14: return '{1'b1, 3'd3, 4'd2};
      15: return '{1'b1, 3'd3, 4'd0};
      16: return '{1'b1, 3'd4, 4'd11};
      17: return '{1'b1, 3'd4, 4'd10};
      18: return '{1'b1, 3'd4, 4'd6};
      19: return '{1'b0, 3'd4, 4'd4};
      20: return '{1'b0, 3'd4, 4'd0};
      21: return '{1'b0, 3'd5, 4'd13};
      22: return '{1'b0, 3'd5, 4'd11};
      23: return '{1'b0, 3'd5, 4'd6};
      24: return '{1'b0, 3'd5, 4'd5};
      25: return '{1'b0, 3'd5, 4'd2};
      default: return '{1'b0, 3'd6, 4'd14};
    endcase
  endfunction

  // Rows left after each level of 3:2 compression
  function automatic int rows_at(input int level);
    int rows;
    rows = TERMS + 1;
    for (int l = 0; l < level; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  localparam int LEVELS = 7;

  // Even samples as interleaved words, newest first. I of sample 2k is shifted in when it
  // arrives and its Q in the next cycle, so the even words hold only I while I is computed
  // and only Q while Q is computed.
  logic [22:0][15:0] even_word;
  logic [15:0]       even_q_hold;
  logic              run_i;
  logic              run_q;

  always_ff @(posedge clk) begin
    even_q_hold <= in_q;
  end

  // Gate the even line: it moves only on an even sample and in the cycle after it
  logic even_gclk;

  clock_gate u_even_cg (
    .clk     (clk),
    .enable  (rst | (in_valid & in_keep) | run_i),
    .test_en (test_en),
    .gclk    (even_gclk)
  );

  always_ff @(posedge even_gclk) begin
    if (rst) begin
      even_word <= '0;
    end else if (in_valid && in_keep) begin
      even_word <= {even_word[21:0], in_i};
    end else begin
      even_word <= {even_word[21:0], even_q_hold};
    end
  end

  // Odd samples 2k - 1 down to 2k - 11
  logic [5:0][15:0] odd_i;
  logic [5:0][15:0] odd_q;
  logic [15:0]      centre_q_hold;

  // Gate the odd line: it moves only on an odd sample
  logic odd_gclk;

  clock_gate u_odd_cg (
    .clk     (clk),
    .enable  (rst | (in_valid & ~in_keep)),
    .test_en (test_en),
    .gclk    (odd_gclk)
  );

  always_ff @(posedge odd_gclk) begin
    if (rst) begin
      odd_i <= '0;
      odd_q <= '0;
    end else begin
      odd_i <= {odd_i[4:0], in_i};
      odd_q <= {odd_q[4:0], in_q};
    end
  end

  // Keep the Q centre tap for one cycle because an odd sample can shift the odd line while I is computed
  always_ff @(posedge clk) begin
    centre_q_hold <= odd_q[5];
  end

  // Sequence I one cycle after the even sample, then Q
  always_ff @(posedge clk) begin
    if (rst) begin
      run_i <= 1'b0;
      run_q <= 1'b0;
    end else begin
      run_i <= in_valid & in_keep;
      run_q <= run_i;
    end
  end

  // Pre-add symmetric pairs
  logic [15:0]      centre;
  logic [6:0][16:0] pair_sum;
  logic             pair_valid;
  logic             pair_q;

  assign centre = run_q ? centre_q_hold : odd_i[5];

  for (genvar j = 0; j < 6; j++) begin : g_pair
    always_ff @(posedge clk) begin
      pair_sum[j] <= {even_word[2 * j][15], even_word[2 * j]} + {even_word[22 - 2 * j][15], even_word[22 - 2 * j]};
    end
  end

  always_ff @(posedge clk) begin
    pair_sum[6] <= {centre[15], centre};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid <= 1'b0;
      pair_q <= 1'b0;
    end else begin
      pair_valid <= run_i | run_q;
      pair_q <= run_q;
    end
  end

  // Form the shifted terms. Each 17-bit term enters with its sign bit inverted and a negative
  // term as its complement; the constant row makes up for both.
  logic [31:0] correction [TERMS];
  logic [31:0] constant_row;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [31:0] row [ROWS];

    if (level == 0) begin : g_terms
      for (genvar t = 0; t < TERMS; t++) begin : g_term
        term_t       entry;
        logic [16:0] value;

        assign entry = term(t);
        assign value = (entry.negative ? ~pair_sum[entry.pair] : pair_sum[entry.pair]) ^ 17'h10000;
        assign row[t] = 32'(value) << entry.shift;
        assign correction[t] = (entry.negative ? (32'd1 << entry.shift) : 32'd0) - (32'd1 << (5'd16 + 5'(entry.shift)));
      end

      assign row[TERMS] = constant_row;
    end else begin : g_compress
      // Compress each group of three rows of the level above into two
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [31:0] a;
        logic [31:0] b;
        logic [31:0] c;

        assign a = g_level[level - 1].row[3 * g];
        assign b = g_level[level - 1].row[3 * g + 1];
        assign c = g_level[level - 1].row[3 * g + 2];
        assign row[2 * g] = a ^ b ^ c;
        assign row[2 * g + 1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign row[r - GROUPS] = g_level[level - 1].row[r];
      end
    end
  end

  always_comb begin
    constant_row = '0;
    for (int t = 0; t < TERMS; t++) begin
      constant_row = constant_row + correction[t];
    end
  end

  logic [31:0] stage2_sum;
  logic [31:0] stage2_carry;
  logic        stage2_valid;
  logic        stage2_q;

  always_ff @(posedge clk) begin
    stage2_sum <= g_level[LEVELS].row[0];
    stage2_carry <= g_level[LEVELS].row[1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage2_valid <= pair_valid;
      stage2_q <= pair_q;
    end
  end

  // Add the two rows; keep the integer part, the half bit and a sticky bit
  logic [31:0] total;
  logic [16:0] stage3_whole;
  logic        stage3_half;
  logic        stage3_sticky;
  logic        stage3_valid;
  logic        stage3_q;

  assign total = stage2_sum + stage2_carry;

  always_ff @(posedge clk) begin
    stage3_whole <= total[31:15];
    stage3_half <= total[14];
    stage3_sticky <= |total[13:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
      stage3_q <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_q <= stage2_q;
    end
  end

  // Round to nearest even and saturate
  logic        round_up;
  logic [16:0] rounded;
  logic [15:0] narrowed;

  always_comb begin
    round_up = stage3_half & (stage3_sticky | stage3_whole[0]);
    rounded = stage3_whole + {16'd0, round_up};
    if (rounded[16] != rounded[15]) begin
      narrowed = rounded[16] ? 16'h8000 : 16'h7fff;
    end else begin
      narrowed = rounded[15:0];
    end
  end

  // Present I and Q together in the cycle after Q is narrowed. The data registers load every
  // cycle and are valid only with out_valid.
  always_ff @(posedge clk) begin
    out_q <= narrowed;
    out_i <= out_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage3_valid & stage3_q;
    end
  end

endmodule
