// Capture front end chain testbench

`timescale 1ns / 1ps

module tb_front_chain;

  import front_ref_pkg::*;

  logic clk = 1'b0;
  logic rst_sync_n = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  always_ff @(posedge clk) begin
    rst <= ~rst_sync_n;
  end

  // Streams 0 ref1, 1 ref2, 2 obs
  logic [2:0]       s_tvalid = '0;
  logic [2:0]       s_tready;
  logic [2:0][31:0] s_tdata = '0;
  logic [2:0]       sink_valid;
  logic [2:0][31:0] sink_data;

  for (genvar s = 0; s < 3; s++) begin : g_sink
    stream_sink u_sink (
      .clk        (clk),
      .rst_sync_n (rst_sync_n),
      .rst        (rst),
      .s_tvalid   (s_tvalid[s]),
      .s_tready   (s_tready[s]),
      .s_tdata    (s_tdata[s]),
      .out_valid  (sink_valid[s]),
      .out_data   (sink_data[s])
    );
  end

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

  band_split u_split (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (sink_valid[2]),
    .in_data   (sink_data[2]),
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

  logic             arm = 1'b0;
  logic [9:0]       delay1 = '0;
  logic [9:0]       delay2 = '0;
  logic [3:0]       cap_wr_en;
  logic [3:0][7:0]  cap_wr_addr;
  logic [3:0][31:0] cap_wr_data;
  logic             capture_done;

  capture_ctrl u_capture (
    .clk          (clk),
    .rst          (rst),
    .arm          (arm),
    .delay1       (delay1),
    .delay2       (delay2),
    .ref1_valid   (sink_valid[0]),
    .ref1_data    (sink_data[0]),
    .ref2_valid   (sink_valid[1]),
    .ref2_data    (sink_data[1]),
    .obs1_valid   (dec1_valid),
    .obs1_i       (dec1_i),
    .obs1_q       (dec1_q),
    .obs2_valid   (dec2_valid),
    .obs2_i       (dec2_i),
    .obs2_q       (dec2_q),
    .cap_wr_en    (cap_wr_en),
    .cap_wr_addr  (cap_wr_addr),
    .cap_wr_data  (cap_wr_data),
    .capture_done (capture_done)
  );

  // Periodic stimulus: 256 reference samples and 512 observation samples
  logic [31:0] ref_pattern [2][256];
  logic [31:0] obs_pattern [512];

  // Reference state since the last reset
  int      accepted [3];
  sample_t mixed1[$];
  sample_t mixed2[$];
  logic [15:0] index_count [3];

  int errors = 0;
  int captures = 0;
  int done_pulses = 0;

  // Snapshot just before each rising edge
  logic       prev_sync_n;
  logic [2:0] prev_handshake;

  always begin
    @(negedge clk);
    #4;
    prev_sync_n = rst_sync_n;
    prev_handshake = s_tvalid & s_tready;
  end

  always begin
    @(posedge clk);
    #1;
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        accepted[s] = 0;
      end
      mixed1.delete();
      mixed2.delete();
    end else if (prev_sync_n) begin
      for (int s = 0; s < 3; s++) begin
        if (prev_handshake[s]) begin
          if (s == 2) begin
            sample_t x;
            x = unpack(obs_pattern[accepted[2] % 512]);
            mixed1.push_back(mix(x, accepted[2], 1));
            mixed2.push_back(mix(x, accepted[2], 2));
          end
          accepted[s]++;
        end
      end
    end
  end

  // Count the indices that the capture controller sees
  always @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < 3; s++) begin
        index_count[s] <= '0;
      end
    end else begin
      if (sink_valid[0]) begin
        index_count[0] <= index_count[0] + 16'd1;
      end
      if (sink_valid[1]) begin
        index_count[1] <= index_count[1] + 16'd1;
      end
      if (dec1_valid) begin
        index_count[2] <= index_count[2] + 16'd1;
      end
    end
  end

  // Macro model
  logic [31:0] macro_word [4][256];
  int          writes [4];

  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (cap_wr_en[m]) begin
        macro_word[m][cap_wr_addr[m]] <= cap_wr_data[m];
        writes[m]++;
      end
    end
    if (capture_done) begin
      done_pulses++;
    end
  end

  // Drive the sources in step: a reference sample for every two observation samples
  int gap_percent = 25;

  always begin
    @(negedge clk);
    for (int s = 0; s < 3; s++) begin
      int pair;
      int ahead;
      pair = (s == 2) ? accepted[2] / 2 : accepted[s];
      ahead = pair - ((accepted[0] < accepted[1]) ? accepted[0] : accepted[1]);
      if (s < 2) begin
        ahead = pair - accepted[2] / 2;
      end
      if (s_tvalid[s] && prev_handshake[s]) begin
        s_tvalid[s] = 1'b0;
      end
      if (!s_tvalid[s]) begin
        s_tvalid[s] = ($urandom_range(99) >= gap_percent) && (ahead < 3);
      end
      s_tdata[s] = (s == 2) ? obs_pattern[accepted[2] % 512] : ref_pattern[s][accepted[s] % 256];
    end
  end

  // Arm a capture with the given delays and check the four macros
  logic [31:0] first_capture [4][256];
  logic [9:0]  first_delay1 = '1;
  logic [9:0]  first_delay2 = '1;

  task automatic capture(input logic [9:0] d1, input logic [9:0] d2);
    logic [15:0] start;
    int          delay_max;
    int          cycles;

    done_pulses = 0;
    for (int m = 0; m < 4; m++) begin
      writes[m] = 0;
    end
    @(negedge clk);
    delay1 = d1;
    delay2 = d2;
    arm = 1'b1;
    #4;
    start = start_index(index_count[0], index_count[1], index_count[2]);
    @(negedge clk);
    arm = 1'b0;
    cycles = 0;
    while (done_pulses == 0 && cycles < 10000) begin
      @(negedge clk);
      cycles++;
    end
    repeat (4) @(negedge clk);

    delay_max = (d1 > d2) ? int'(d1) : int'(d2);
    if (done_pulses != 1 || writes[0] != 256 || writes[1] != 256 || writes[2] != 256 || writes[3] != 256) begin
      $display("ERROR: delays %0d %0d: %0d done pulses, writes %0d %0d %0d %0d", d1, d2, done_pulses,
               writes[0], writes[1], writes[2], writes[3]);
      errors++;
    end
    for (int a = 0; a < 256; a++) begin
      int      obs_index;
      sample_t y1;
      sample_t y2;
      obs_index = int'(start) + delay_max + a;
      y1 = decimate(mixed1, obs_index);
      y2 = decimate(mixed2, obs_index);
      if (macro_word[0][a] !== ref_pattern[0][(obs_index - int'(d1)) % 256] ||
          macro_word[1][a] !== ref_pattern[1][(obs_index - int'(d2)) % 256] ||
          s16(macro_word[2][a][15:0]) != y1.i || s16(macro_word[2][a][31:16]) != y1.q ||
          s16(macro_word[3][a][15:0]) != y2.i || s16(macro_word[3][a][31:16]) != y2.q) begin
        $display("ERROR: delays %0d %0d start %0d address %0d: %h %h %h %h", d1, d2, start, a,
                 macro_word[0][a], macro_word[1][a], macro_word[2][a], macro_word[3][a]);
        errors++;
        break;
      end
    end

    // The same delays must give the same capture whenever they are armed
    if (d1 == first_delay1 && d2 == first_delay2) begin
      if (macro_word != first_capture) begin
        $display("ERROR: delays %0d %0d armed again gave a different capture", d1, d2);
        errors++;
      end
    end else begin
      first_capture = macro_word;
      first_delay1 = d1;
      first_delay2 = d2;
    end
    captures++;
    $display("front_chain: delays %4d %4d, start %5d, done after %4d cycles", d1, d2, start, cycles);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #3;
    rst_sync_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_sync_n = 1'b1;
  endtask

  initial begin
    for (int n = 0; n < 256; n++) begin
      ref_pattern[0][n] = $urandom;
      ref_pattern[1][n] = $urandom;
    end
    for (int n = 0; n < 512; n++) begin
      obs_pattern[n] = (n % 37 == 0) ? 32'h8000_8000 : $urandom;
    end
    repeat (4) @(negedge clk);
    rst_sync_n = 1'b1;

    $display("front_chain: captures through the filters");
    capture(10'd40, 10'd43);
    capture(10'd0, 10'd0);
    capture(10'd1023, 10'd1);
    capture(10'd1, 10'd1023);

    $display("front_chain: same delays armed in different cycles");
    for (int r = 0; r < 4; r++) begin
      repeat ($urandom_range(700)) @(negedge clk);
      capture(10'd77, 10'd512);
    end

    $display("front_chain: after a core reset in mid-stream");
    core_reset();
    repeat ($urandom_range(40)) @(negedge clk);
    capture(10'd77, 10'd512);
    gap_percent = 0;
    capture(10'd77, 10'd512);

    $display("front_chain: %0d captures checked", captures);
    if (errors == 0) begin
      $display("PASS tb_front_chain");
    end else begin
      $fatal(1, "FAIL tb_front_chain: %0d errors", errors);
    end
    $finish;
  end

endmodule
