// Band separation and decimation unit testbench

`timescale 1ns / 1ps

module tb_band_decim;

  import front_ref_pkg::*;

  logic        clk = 1'b0;
  logic        rst_sync_n = 1'b0;
  logic        rst = 1'b1;
  logic        s_tvalid = 1'b0;
  logic        s_tready;
  logic [31:0] s_tdata = '0;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst <= ~rst_sync_n;
  end

  // Observation path as in the top level
  logic        obs_valid;
  logic [31:0] obs_data;
  logic        mix_valid;
  logic        mix_keep;
  logic [15:0] mix1_i;
  logic [15:0] mix1_q;
  logic [15:0] mix2_i;
  logic [15:0] mix2_q;
  logic        dec1_valid;
  logic [15:0] dec1_i;
  logic [15:0] dec1_q;
  logic        dec2_valid;
  logic [15:0] dec2_i;
  logic [15:0] dec2_q;

  stream_sink u_sink (
    .clk        (clk),
    .rst_sync_n (rst_sync_n),
    .rst        (rst),
    .s_tvalid   (s_tvalid),
    .s_tready   (s_tready),
    .s_tdata    (s_tdata),
    .out_valid  (obs_valid),
    .out_data   (obs_data)
  );

  band_split u_split (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (obs_valid),
    .in_data   (obs_data),
    .out_valid (mix_valid),
    .out_keep  (mix_keep),
    .band1_i   (mix1_i),
    .band1_q   (mix1_q),
    .band2_i   (mix2_i),
    .band2_q   (mix2_q)
  );

  halfband_decim u_decim1 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (mix_valid),
    .in_keep   (mix_keep),
    .in_i      (mix1_i),
    .in_q      (mix1_q),
    .out_valid (dec1_valid),
    .out_i     (dec1_i),
    .out_q     (dec1_q)
  );

  halfband_decim u_decim2 (
    .clk       (clk),
    .rst       (rst),
    .test_en   (1'b0),
    .in_valid  (mix_valid),
    .in_keep   (mix_keep),
    .in_i      (mix2_i),
    .in_q      (mix2_q),
    .out_valid (dec2_valid),
    .out_i     (dec2_i),
    .out_q     (dec2_q)
  );

  // Reference state since the last reset
  sample_t mixed1[$];
  sample_t mixed2[$];
  int      split_count;
  int      dec1_count;
  int      dec2_count;

  int errors = 0;
  int checked_split = 0;
  int checked_dec = 0;
  int saturated_negations = 0;
  int saturated_outputs = 0;
  int rounding_ties = 0;
  int max_gap_free = 0;

  // Compare one decimated output with the reference
  task automatic check_output(input int band, input int k, input logic [15:0] out_i, input logic [15:0] out_q);
    sample_t expect_y;
    longint sum;
    if (band == 1) begin
      expect_y = decimate(mixed1, k);
    end else begin
      expect_y = decimate(mixed2, k);
    end
    if (s16(out_i) != expect_y.i || s16(out_q) != expect_y.q) begin
      $display("ERROR %0t: band %0d output %0d is (%0d, %0d), expected (%0d, %0d)", $time, band, k,
               s16(out_i), s16(out_q), expect_y.i, expect_y.q);
      errors++;
    end
    checked_dec++;
    if (expect_y.i == 32767 || expect_y.i == -32768 || expect_y.q == 32767 || expect_y.q == -32768) begin
      saturated_outputs++;
    end
    sum = 0;
    for (int t = 0; t < TAPS; t++) begin
      if (2 * k - t >= 0) begin
        if (band == 1) begin
          sum += longint'(H[t]) * longint'(mixed1[2 * k - t].i);
        end else begin
          sum += longint'(H[t]) * longint'(mixed2[2 * k - t].i);
        end
      end
    end
    if ((sum & 64'h7fff) == 64'h4000) begin
      rounding_ties++;
    end
  endtask

  // Snapshot just before each rising edge
  logic        prev_sync_n;
  logic        prev_rst;
  logic        prev_handshake;
  logic [31:0] prev_data;

  always begin
    @(negedge clk);
    #4;
    prev_sync_n = rst_sync_n;
    prev_rst = rst;
    prev_handshake = s_tvalid & s_tready;
    prev_data = s_tdata;
  end

  // Check the outputs after each rising edge, then record the accepted sample
  always begin
    @(posedge clk);
    #1;
    if (prev_rst === 1'b1) begin
      mixed1.delete();
      mixed2.delete();
      split_count = 0;
      dec1_count = 0;
      dec2_count = 0;
    end else if (prev_rst === 1'b0) begin
      if (mix_valid) begin
        sample_t expect1;
        sample_t expect2;
        expect1 = mixed1[split_count];
        expect2 = mixed2[split_count];
        if (s16(mix1_i) != expect1.i || s16(mix1_q) != expect1.q ||
            s16(mix2_i) != expect2.i || s16(mix2_q) != expect2.q ||
            mix_keep != (split_count % 2 == 0)) begin
          $display("ERROR %0t: mixed sample %0d is (%0d, %0d) (%0d, %0d) keep %b, expected (%0d, %0d) (%0d, %0d)",
                   $time, split_count, s16(mix1_i), s16(mix1_q), s16(mix2_i), s16(mix2_q),
                   mix_keep, expect1.i, expect1.q, expect2.i, expect2.q);
          errors++;
        end
        split_count++;
        checked_split++;
      end
      if (dec1_valid !== dec2_valid) begin
        $display("ERROR %0t: band outputs not simultaneous", $time);
        errors++;
      end
      if (dec1_valid) begin
        check_output(1, dec1_count, dec1_i, dec1_q);
        dec1_count++;
      end
      if (dec2_valid) begin
        check_output(2, dec2_count, dec2_i, dec2_q);
        dec2_count++;
      end
      if (dec1_count > (mixed1.size() + 1) / 2) begin
        $display("ERROR %0t: %0d outputs from %0d samples", $time, dec1_count, mixed1.size());
        errors++;
      end
      if (prev_handshake && prev_sync_n) begin
        sample_t x;
        int n;
        x = unpack(prev_data);
        n = mixed1.size();
        if ((x.i == -32768 || x.q == -32768) && n % 4 != 0) begin
          saturated_negations++;
        end
        mixed1.push_back(mix(x, n, 1));
        mixed2.push_back(mix(x, n, 2));
      end
    end
  end

  // Pick one component of a stimulus word
  function automatic logic [15:0] component(input int kind);
    case (kind)
      0: return 16'($urandom);
      1: begin
        case ($urandom_range(4))
          0: return 16'h7fff;
          1: return 16'h8000;
          2: return 16'h0000;
          3: return 16'h0001;
          default: return 16'hffff;
        endcase
      end
      default: return 16'($signed(7'($urandom)));
    endcase
  endfunction

  // Drive random traffic; kind 2 puts small values on odd samples only, so the centre tap makes ties
  int sent_since_reset = 0;

  task automatic traffic(input int samples, input int gap_percent, input int kind);
    int sent;
    sent = 0;
    while (sent < samples) begin
      @(negedge clk);
      if (prev_handshake) begin
        sent++;
        sent_since_reset++;
      end
      s_tvalid = ($urandom_range(99) >= gap_percent) && (sent < samples);
      if (kind == 2 && sent_since_reset % 2 == 0) begin
        s_tdata = '0;
      end else begin
        s_tdata = {component(kind), component(kind)};
      end
    end
    s_tvalid = 1'b0;
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #($urandom_range(8) + 1);
    rst_sync_n = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
      s_tvalid = 1'($urandom_range(1));
      s_tdata = $urandom;
    end
    s_tvalid = 1'b0;
    rst_sync_n = 1'b1;
    sent_since_reset = 0;
    repeat (2) @(negedge clk);
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;
    repeat (2) @(negedge clk);

    $display("band_decim: random samples, no gaps");
    traffic(3000, 0, 0);
    $display("band_decim: random samples with gaps");
    traffic(3000, 40, 0);
    $display("band_decim: full-scale and -32768 samples");
    traffic(4000, 20, 1);

    $display("band_decim: resets in mid-stream");
    for (int r = 0; r < 12; r++) begin
      core_reset($urandom_range(8, 3));
      traffic($urandom_range(60, 1), 30, $urandom_range(1));
    end

    core_reset(8);
    $display("band_decim: rounding ties on the centre tap");
    traffic(2000, 25, 2);
    $display("band_decim: full scale after reset");
    traffic(2000, 0, 1);

    repeat (20) @(negedge clk);
    $display("band_decim: %0d mixed samples, %0d decimated outputs checked", checked_split, checked_dec);
    $display("band_decim: %0d saturating negations, %0d saturated outputs, %0d rounding ties",
             saturated_negations, saturated_outputs, rounding_ties);
    if (checked_dec < 8000 || saturated_negations < 100 || saturated_outputs < 20 || rounding_ties < 100) begin
      $display("ERROR: stimulus did not reach every case");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_band_decim");
    end else begin
      $fatal(1, "FAIL tb_band_decim: %0d errors", errors);
    end
    $finish;
  end

endmodule
