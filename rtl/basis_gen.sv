// Basis generator

module basis_gen #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   pipe_en,
  input  logic                   test_en,
  input  logic                   sample_read,
  input  logic                   sample_first,
  input  logic                   sample_last,
  input  logic [4:0]             pass_row_a,
  input  logic [4:0]             pass_row_b,
  input  logic [LANES-1:0][5:0]  pass_col,
  input  logic [3:0][31:0]       cap_rd_data,
  output logic                   lane_valid,
  output logic                   lane_row_b,
  output logic                   lane_first,
  output logic                   lane_last,
  output logic [31:0]            bcast_value,
  output logic [LANES-1:0][33:0] column_value
);

  localparam int STAGES = 11;

  // Round to nearest even by 2**15, then clip to 0 .. 65535
  function automatic logic [15:0] narrow_unsigned(input logic [31:0] value);
    logic [16:0] quotient;
    logic        round_up;
    logic [17:0] rounded;
    quotient = value[31:15];
    round_up = value[14] & ((|value[13:0]) | quotient[0]);
    rounded = {1'b0, quotient} + 18'(round_up);
    return rounded[17:16] != 2'b00 ? 16'hffff : rounded[15:0];
  endfunction

  // Round to nearest even by 2**15, then clip to -32768 .. 32767
  function automatic logic [15:0] narrow_signed(input logic [31:0] value);
    logic [16:0] quotient;
    logic        round_up;
    logic [17:0] rounded;
    quotient = value[31:15];
    round_up = value[14] & ((|value[13:0]) | quotient[0]);
    rounded = {quotient[16], quotient} + 18'(round_up);
    if (!rounded[17] && rounded[16:15] != 2'b00) begin
      return 16'h7fff;
    end else if (rounded[17] && rounded[16:15] != 2'b11) begin
      return 16'h8000;
    end
    return rounded[15:0];
  endfunction

  // Split a product by the low and high bytes of its second factor
  // A full 16 x 17 product and its fan-in do not fit one stage, so the halves are
  // registered and added in the narrowing stage.
  function automatic logic [47:0] split_signed(input logic [15:0] sample, input logic [15:0] factor);
    logic signed [23:0] low;
    logic signed [23:0] high;
    low = $signed(sample) * $signed({1'b0, factor[7:0]});
    high = $signed(sample) * $signed(factor[15:8]);
    return {high, low};
  endfunction

  function automatic logic [47:0] split_unsigned(input logic [15:0] sample, input logic [15:0] factor);
    logic signed [23:0] low;
    logic signed [23:0] high;
    low = $signed(sample) * $signed({1'b0, factor[7:0]});
    high = $signed(sample) * $signed({1'b0, factor[15:8]});
    return {high, low};
  endfunction

  function automatic logic [31:0] join_halves(input logic [47:0] halves);
    return (32'($signed(halves[47:24])) <<< 8) + 32'($signed(halves[23:0]));
  endfunction

  logic gclk_stream;
  logic gclk_select;

  clock_gate u_cg_stream (
    .clk     (clk),
    .enable  (pipe_en | rst),
    .test_en (test_en),
    .gclk    (gclk_stream)
  );

  clock_gate u_cg_select (
    .clk     (clk),
    .enable  (pipe_en | rst),
    .test_en (test_en),
    .gclk    (gclk_select)
  );

  // Track each sample down the pipeline
  // A sample takes two cycles, and stage k holds it in the cycle where stage[k] is set
  // and the one after. The first cycle handles I (or row a), the second Q (or row b).
  logic [STAGES-1:0] stage;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;

  always_ff @(posedge gclk_stream) begin
    if (rst) begin
      stage <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], sample_read};
      stage_first <= {stage_first[STAGES-2:0], sample_read & sample_first};
      stage_last <= {stage_last[STAGES-2:0], sample_read & sample_last};
    end
  end

  // Clock each register that holds a sample for two cycles only in its load cycle
  // Qualifying pipe_en with the stage bit saves a hold multiplexer on every one of
  // these flip-flops, and a reset still opens every gate.
  logic [8:0] gclk_load;

  for (genvar k = 0; k < 9; k++) begin : g_load
    clock_gate u_cg_load (
      .clk     (clk),
      .enable  ((pipe_en & stage[k]) | rst),
      .test_en (test_en),
      .gclk    (gclk_load[k])
    );
  end

  // Capture the band samples and the target
  logic [1:0][31:0] sample_0;
  logic [33:0]      target_0;
  logic [16:0]      target_re;
  logic [16:0]      target_im;

  assign target_re = {cap_rd_data[0][15], cap_rd_data[0][15:0]} + {cap_rd_data[1][15], cap_rd_data[1][15:0]};
  assign target_im = {cap_rd_data[0][31], cap_rd_data[0][31:16]} + {cap_rd_data[1][31], cap_rd_data[1][31:16]};

  always_ff @(posedge gclk_load[0]) begin
    sample_0[0] <= cap_rd_data[2];
    sample_0[1] <= cap_rd_data[3];
    target_0 <= {target_im, target_re};
  end

  // Square I, then Q
  logic [1:0][15:0] square_part;
  logic [1:0][47:0] square_i;
  logic [1:0][47:0] square_q;
  logic [1:0][15:0] envelope;

  for (genvar band = 0; band < 2; band++) begin : g_envelope
    always_ff @(posedge gclk_stream) begin
      square_part[band] <= stage[0] ? cap_rd_data[2 + band][15:0] : sample_0[band][31:16];
    end

    always_ff @(posedge gclk_load[1]) begin
      square_i[band] <= split_signed(square_part[band], square_part[band]);
    end

    always_ff @(posedge gclk_load[2]) begin
      square_q[band] <= split_signed(square_part[band], square_part[band]);
    end

    always_ff @(posedge gclk_load[3]) begin
      envelope[band] <= narrow_unsigned(join_halves(square_i[band]) + join_halves(square_q[band]));
    end
  end

  // Delay the samples and the target
  logic [1:0][31:0] sample_1;
  logic [1:0][31:0] sample_2;
  logic [1:0][31:0] sample_3;
  logic [3:0][33:0] target_delay;

  always_ff @(posedge gclk_load[2]) begin
    sample_1 <= sample_0;
    target_delay[0] <= target_0;
  end

  always_ff @(posedge gclk_load[4]) begin
    sample_2 <= sample_1;
    target_delay[1] <= target_delay[0];
  end

  always_ff @(posedge gclk_load[6]) begin
    sample_3 <= sample_2;
    target_delay[2] <= target_delay[1];
  end

  always_ff @(posedge gclk_load[8]) begin
    target_delay[3] <= target_delay[2];
  end

  // Multiply by the own and the other envelope, I then Q
  logic [1:0][47:0] product_own;
  logic [1:0][47:0] product_other;
  logic [47:0]      product_envelopes;
  logic [15:0]      envelope_product;

  for (genvar band = 0; band < 2; band++) begin : g_kernel_12
    logic [15:0] part;

    always_ff @(posedge gclk_stream) begin
      part <= stage[3] ? sample_1[band][15:0] : sample_1[band][31:16];
      product_own[band] <= split_unsigned(part, envelope[band]);
      product_other[band] <= split_unsigned(part, envelope[1 - band]);
    end
  end

  always_ff @(posedge gclk_load[4]) begin
    product_envelopes[23:0] <= envelope[0] * envelope[1][7:0];
    product_envelopes[47:24] <= envelope[0] * envelope[1][15:8];
  end

  always_ff @(posedge gclk_load[5]) begin
    envelope_product <= narrow_unsigned(32'(product_envelopes[23:0]) + (32'(product_envelopes[47:24]) << 8));
  end

  // Narrow the kernel products
  // The I parts of kernels 1 and 2 are held one more sample period, because the next
  // sample overwrites their first register before the tap register takes this one.
  logic [1:0][15:0] own_i;
  logic [1:0][15:0] own_q;
  logic [1:0][15:0] other_i;
  logic [1:0][15:0] other_q;
  logic [1:0][15:0] own_i_held;
  logic [1:0][15:0] other_i_held;
  logic [1:0][47:0] product_both;
  logic [1:0][15:0] both_i;

  for (genvar band = 0; band < 2; band++) begin : g_kernel_3
    logic [15:0] part;

    always_ff @(posedge gclk_stream) begin
      part <= stage[5] ? sample_2[band][15:0] : sample_2[band][31:16];
      product_both[band] <= split_unsigned(part, envelope_product);
    end

    always_ff @(posedge gclk_load[5]) begin
      own_i[band] <= narrow_signed(join_halves(product_own[band]));
      other_i[band] <= narrow_signed(join_halves(product_other[band]));
    end

    always_ff @(posedge gclk_load[6]) begin
      own_q[band] <= narrow_signed(join_halves(product_own[band]));
      other_q[band] <= narrow_signed(join_halves(product_other[band]));
    end

    always_ff @(posedge gclk_load[7]) begin
      own_i_held[band] <= own_i[band];
      other_i_held[band] <= other_i[band];
      both_i[band] <= narrow_signed(join_halves(product_both[band]));
    end
  end

  // Tap register, index 16 * band + 4 * kernel + tap
  logic [31:0][31:0] taps;
  logic [1:0][3:0][31:0] kernel;

  for (genvar band = 0; band < 2; band++) begin : g_new_kernels
    assign kernel[band][0] = sample_3[band];
    assign kernel[band][1] = {own_q[band], own_i_held[band]};
    assign kernel[band][2] = {other_q[band], other_i_held[band]};
    assign kernel[band][3] = {narrow_signed(join_halves(product_both[band])), both_i[band]};
  end

  // Load the 1,024 tap flip-flops through four gates of their own, 256 each
  for (genvar tap = 0; tap < 4; tap++) begin : g_tap
    logic             gclk_tap;
    logic [7:0][31:0] column;

    clock_gate u_cg_tap (
      .clk     (clk),
      .enable  ((pipe_en & stage[8]) | rst),
      .test_en (test_en),
      .gclk    (gclk_tap)
    );

    for (genvar group = 0; group < 8; group++) begin : g_group
      if (tap == 0) begin : g_new
        always_ff @(posedge gclk_tap) begin
          column[group] <= kernel[group / 4][group % 4];
        end
      end else begin : g_shift
        always_ff @(posedge gclk_tap) begin
          column[group] <= stage_first[8] ? '0 : taps[4 * group + tap - 1];
        end
      end

      assign taps[4 * group + tap] = column[group];
    end
  end

  // Decode the pass configuration with its first sample
  logic [31:0]            row_a_select;
  logic [31:0]            row_b_select;
  logic [31:0]            row_a_next;
  logic [31:0]            row_select;
  logic [LANES-1:0][32:0] col_select;

  assign row_a_next = stage_first[8] ? 32'(1) << pass_row_a : row_a_select;

  logic gclk_pass;

  clock_gate u_cg_pass (
    .clk     (clk),
    .enable  ((pipe_en & stage[8] & stage_first[8]) | rst),
    .test_en (test_en),
    .gclk    (gclk_pass)
  );

  always_ff @(posedge gclk_pass) begin
    if (rst) begin
      row_a_select <= '0;
      row_b_select <= '0;
      col_select <= '0;
    end else begin
      row_a_select <= 32'(1) << pass_row_a;
      row_b_select <= 32'(1) << pass_row_b;
      for (int lane = 0; lane < LANES; lane++) begin
        col_select[lane] <= 33'(1) << pass_col[lane];
      end
    end
  end

  // Broadcast row a in the first cycle of a sample and row b in the second
  always_ff @(posedge gclk_select) begin
    if (rst) begin
      row_select <= '0;
    end else begin
      row_select <= stage[8] ? row_a_next : row_b_select;
    end
  end

  logic [31:0] broadcast;

  always_comb begin
    broadcast = '0;
    for (int index = 0; index < 32; index++) begin
      broadcast |= taps[index] & {32{row_select[index]}};
    end
  end

  always_ff @(posedge gclk_select) begin
    bcast_value <= broadcast;
  end

  // Select each lane's column, with index 32 for the target
  logic [31:0][33:0] taps_wide;

  for (genvar index = 0; index < 32; index++) begin : g_widen
    assign taps_wide[index] = {taps[index][31], taps[index][31:16], taps[index][15], taps[index][15:0]};
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_column
    logic [33:0] column;

    always_comb begin
      column = target_delay[3] & {34{col_select[lane][32]}};
      for (int index = 0; index < 32; index++) begin
        column |= taps_wide[index] & {34{col_select[lane][index]}};
      end
    end

    always_ff @(posedge gclk_select) begin
      column_value[lane] <= column;
    end
  end

  always_ff @(posedge gclk_select) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_row_b <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= stage[9] | stage[10];
      lane_row_b <= stage[10];
      lane_first <= stage_first[9] | stage_first[10];
      lane_last <= stage_last[9] | stage_last[10];
    end
  end

endmodule
