// Dahabeah-DPD top level

module dpd #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,

  input  logic        s_axis_ref1_tvalid,
  output logic        s_axis_ref1_tready,
  input  logic [31:0] s_axis_ref1_tdata,
  input  logic        s_axis_ref2_tvalid,
  output logic        s_axis_ref2_tready,
  input  logic [31:0] s_axis_ref2_tdata,
  input  logic        s_axis_obs_tvalid,
  output logic        s_axis_obs_tready,
  input  logic [31:0] s_axis_obs_tdata,

  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [5:0]  coef_index,
  output logic [17:0] coef_i,
  output logic [17:0] coef_q,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic core_rst_sync_n;
  logic core_reset;
  logic axi_rst_sync_n;
  logic axi_reset;

  reset_sync u_core_rst_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .rst_sync_n (core_rst_sync_n),
    .reset      (core_reset)
  );

  reset_sync u_axi_rst_sync (
    .clk        (axi_clk),
    .rst_in_n   (axi_rst_n),
    .rst_sync_n (axi_rst_sync_n),
    .reset      (axi_reset)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Stream sinks
  logic        ref1_valid;
  logic [31:0] ref1_data;
  logic        ref2_valid;
  logic [31:0] ref2_data;
  logic        obs_valid;
  logic [31:0] obs_data;

  stream_sink u_ref1_sink (
    .clk        (core_clk),
    .rst_sync_n (core_rst_sync_n),
    .rst        (core_reset),
    .s_tvalid   (s_axis_ref1_tvalid),
    .s_tready   (s_axis_ref1_tready),
    .s_tdata    (s_axis_ref1_tdata),
    .out_valid  (ref1_valid),
    .out_data   (ref1_data)
  );

  stream_sink u_ref2_sink (
    .clk        (core_clk),
    .rst_sync_n (core_rst_sync_n),
    .rst        (core_reset),
    .s_tvalid   (s_axis_ref2_tvalid),
    .s_tready   (s_axis_ref2_tready),
    .s_tdata    (s_axis_ref2_tdata),
    .out_valid  (ref2_valid),
    .out_data   (ref2_data)
  );

  stream_sink u_obs_sink (
    .clk        (core_clk),
    .rst_sync_n (core_rst_sync_n),
    .rst        (core_reset),
    .s_tvalid   (s_axis_obs_tvalid),
    .s_tready   (s_axis_obs_tready),
    .s_tdata    (s_axis_obs_tdata),
    .out_valid  (obs_valid),
    .out_data   (obs_data)
  );

  // Band separation
  logic        mix_valid;
  logic        mix_keep;
  logic [15:0] mix1_i;
  logic [15:0] mix1_q;
  logic [15:0] mix2_i;
  logic [15:0] mix2_q;

  band_split u_band_split (
    .clk       (core_clk),
    .rst       (core_reset),
    .in_valid  (obs_valid),
    .in_data   (obs_data),
    .out_valid (mix_valid),
    .out_keep  (mix_keep),
    .band1_i   (mix1_i),
    .band1_q   (mix1_q),
    .band2_i   (mix2_i),
    .band2_q   (mix2_q)
  );

  logic        dec1_valid;
  logic [15:0] dec1_i;
  logic [15:0] dec1_q;
  logic        dec2_valid;
  logic [15:0] dec2_i;
  logic [15:0] dec2_q;

  halfband_decim u_decim1 (
    .clk       (core_clk),
    .rst       (core_reset),
    .test_en   (scan_en),
    .in_valid  (mix_valid),
    .in_keep   (mix_keep),
    .in_i      (mix1_i),
    .in_q      (mix1_q),
    .out_valid (dec1_valid),
    .out_i     (dec1_i),
    .out_q     (dec1_q)
  );

  halfband_decim u_decim2 (
    .clk       (core_clk),
    .rst       (core_reset),
    .test_en   (scan_en),
    .in_valid  (mix_valid),
    .in_keep   (mix_keep),
    .in_i      (mix2_i),
    .in_q      (mix2_q),
    .out_valid (dec2_valid),
    .out_i     (dec2_i),
    .out_q     (dec2_q)
  );

  // Sequencer and configuration
  logic        pipe_en;
  logic        arm;
  logic        capture_active;
  logic        gram_active;
  logic        solve_active;
  logic        capture_done;
  logic        gram_done;
  logic        solve_done;
  logic        pivot_error;
  logic [4:0]  error_column;
  logic        start_req;
  logic        rb_req;
  logic        rb_grant;
  logic        coef_full_next;
  logic        coef_empty;
  logic [31:0] cfg_loading;
  logic [9:0]  cfg_delay1;
  logic [9:0]  cfg_delay2;
  logic [31:0] run_loading;
  logic [9:0]  run_delay1;
  logic [9:0]  run_delay2;
  logic [2:0]  phase;
  logic        busy;
  logic        adapt_done;
  logic        adapt_error;
  logic        start_rejected;

  sequencer u_sequencer (
    .clk            (core_clk),
    .rst            (core_reset),
    .start_req      (start_req),
    .cfg_loading    (cfg_loading),
    .cfg_delay1     (cfg_delay1),
    .cfg_delay2     (cfg_delay2),
    .capture_done   (capture_done),
    .gram_done      (gram_done),
    .solve_done     (solve_done),
    .pivot_error    (pivot_error),
    .coef_full_next (coef_full_next),
    .coef_empty     (coef_empty),
    .rb_req         (rb_req),
    .rb_grant       (rb_grant),
    .pipe_en        (pipe_en),
    .arm            (arm),
    .capture_active (capture_active),
    .gram_active    (gram_active),
    .solve_active   (solve_active),
    .run_loading    (run_loading),
    .run_delay1     (run_delay1),
    .run_delay2     (run_delay2),
    .phase          (phase),
    .busy           (busy),
    .adapt_done     (adapt_done),
    .adapt_error    (adapt_error),
    .start_rejected (start_rejected)
  );

  // Capture
  logic [3:0]       cap_wr_en;
  logic [3:0][7:0]  cap_wr_addr;
  logic [3:0][31:0] cap_wr_data;

  capture_ctrl u_capture_ctrl (
    .clk            (core_clk),
    .rst            (core_reset),
    .arm            (arm),
    .delay1         (run_delay1),
    .delay2         (run_delay2),
    .ref1_valid     (ref1_valid),
    .ref1_data      (ref1_data),
    .ref2_valid     (ref2_valid),
    .ref2_data      (ref2_data),
    .obs1_valid     (dec1_valid),
    .obs1_i         (dec1_i),
    .obs1_q         (dec1_q),
    .obs2_valid     (dec2_valid),
    .obs2_i         (dec2_i),
    .obs2_q         (dec2_q),
    .cap_wr_en      (cap_wr_en),
    .cap_wr_addr    (cap_wr_addr),
    .cap_wr_data    (cap_wr_data),
    .capture_done   (capture_done)
  );

  // Capture macros: 0 ref1, 1 ref2, 2 obs1, 3 obs2
  logic             cap_rd_en;
  logic [7:0]       cap_rd_addr;
  logic [3:0][31:0] cap_rd_data;
  logic [8:0]       host_rd_en;
  logic [7:0]       host_addr;
  logic [3:0][31:0] host_cap_data;
  logic [4:0][63:0] host_gram_data;

  sram_sp_256x32 u_cap_ref1 (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .wr_en        (cap_wr_en[0]),
    .wr_addr      (cap_wr_addr[0]),
    .wr_data      (cap_wr_data[0]),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data[0]),
    .host_rd_en   (host_rd_en[0]),
    .host_addr    (host_addr),
    .host_rd_data (host_cap_data[0])
  );

  sram_sp_256x32 u_cap_ref2 (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .wr_en        (cap_wr_en[1]),
    .wr_addr      (cap_wr_addr[1]),
    .wr_data      (cap_wr_data[1]),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data[1]),
    .host_rd_en   (host_rd_en[1]),
    .host_addr    (host_addr),
    .host_rd_data (host_cap_data[1])
  );

  sram_sp_256x32 u_cap_obs1 (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .wr_en        (cap_wr_en[2]),
    .wr_addr      (cap_wr_addr[2]),
    .wr_data      (cap_wr_data[2]),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data[2]),
    .host_rd_en   (host_rd_en[2]),
    .host_addr    (host_addr),
    .host_rd_data (host_cap_data[2])
  );

  sram_sp_256x32 u_cap_obs2 (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .wr_en        (cap_wr_en[3]),
    .wr_addr      (cap_wr_addr[3]),
    .wr_data      (cap_wr_data[3]),
    .rd_en        (cap_rd_en),
    .rd_addr      (cap_rd_addr),
    .rd_data      (cap_rd_data[3]),
    .host_rd_en   (host_rd_en[3]),
    .host_addr    (host_addr),
    .host_rd_data (host_cap_data[3])
  );

  // Basis generator and Gram array
  logic                        sample_read;
  logic                        sample_first;
  logic                        sample_last;
  logic [4:0]                  pass_row_a;
  logic [4:0]                  pass_row_b;
  logic [LANES-1:0][5:0]       pass_col;
  logic [4:0]                  done_row_a;
  logic [4:0]                  done_row_b;
  logic [LANES-1:0][5:0]       done_col;
  logic [LANES-1:0]            done_valid_a;
  logic [LANES-1:0]            done_valid_b;
  logic                        pass_written;
  logic                        lane_valid;
  logic                        lane_row_b;
  logic                        lane_first;
  logic                        lane_last;
  logic [31:0]                 bcast_value;
  logic [LANES-1:0][33:0]      column_value;
  logic [LANES-1:0][3:0][47:0] lane_acc;
  logic [LANES-1:0]            lane_done;
  logic [4:0]                  acc_wr_en;
  logic [6:0]                  acc_wr_addr;
  logic [63:0]                 acc_wr_data;

  gram_ctrl #(.LANES(LANES)) u_gram_ctrl (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .test_en      (scan_en),
    .gram_active  (gram_active),
    .cap_rd_en    (cap_rd_en),
    .cap_rd_addr  (cap_rd_addr),
    .sample_read  (sample_read),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .pass_row_a   (pass_row_a),
    .pass_row_b   (pass_row_b),
    .pass_col     (pass_col),
    .done_row_a   (done_row_a),
    .done_row_b   (done_row_b),
    .done_col     (done_col),
    .done_valid_a (done_valid_a),
    .done_valid_b (done_valid_b),
    .pass_written (pass_written),
    .gram_done    (gram_done)
  );

  basis_gen #(.LANES(LANES)) u_basis_gen (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .test_en      (scan_en),
    .sample_read  (sample_read),
    .sample_first (sample_first),
    .sample_last  (sample_last),
    .pass_row_a   (pass_row_a),
    .pass_row_b   (pass_row_b),
    .pass_col     (pass_col),
    .cap_rd_data  (cap_rd_data),
    .lane_valid   (lane_valid),
    .lane_row_b   (lane_row_b),
    .lane_first   (lane_first),
    .lane_last    (lane_last),
    .bcast_value  (bcast_value),
    .column_value (column_value)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    gram_lane u_lane (
      .clk          (core_clk),
      .rst          (core_reset),
      .pipe_en      (pipe_en),
      .test_en      (scan_en),
      .in_valid     (lane_valid),
      .in_row_b     (lane_row_b),
      .in_first     (lane_first),
      .in_last      (lane_last),
      .bcast_value  (bcast_value),
      .column_value (column_value[lane]),
      .acc          (lane_acc[lane]),
      .acc_done     (lane_done[lane])
    );
  end

  // Every lane ends its pass in the same cycle, so lane 0 starts the conversion
  acc_to_fp32 #(.LANES(LANES)) u_acc_to_fp32 (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .test_en      (scan_en),
    .lane_acc     (lane_acc),
    .acc_done     (lane_done[0]),
    .done_row_a   (done_row_a),
    .done_row_b   (done_row_b),
    .done_col     (done_col),
    .done_valid_a (done_valid_a),
    .done_valid_b (done_valid_b),
    .wr_en        (acc_wr_en),
    .wr_addr      (acc_wr_addr),
    .wr_data      (acc_wr_data),
    .pass_written (pass_written)
  );

  // Solver
  logic [4:0]       solve_rd_en;
  logic [4:0][6:0]  solve_rd_addr;
  logic [4:0][63:0] gram_rd_data;
  logic [4:0]       solve_wr_en;
  logic [4:0][6:0]  solve_wr_addr;
  logic [4:0][63:0] solve_wr_data;
  logic             coef_push;
  logic [4:0]       push_index;
  logic [31:0]      push_re;
  logic [31:0]      push_im;

  solver_ctrl u_solver (
    .clk          (core_clk),
    .rst          (core_reset),
    .pipe_en      (pipe_en),
    .test_en      (scan_en),
    .solve_active (solve_active),
    .loading      (run_loading),
    .rd_en        (solve_rd_en),
    .rd_addr      (solve_rd_addr),
    .rd_data      (gram_rd_data),
    .wr_en        (solve_wr_en),
    .wr_addr      (solve_wr_addr),
    .wr_data      (solve_wr_data),
    .coef_push    (coef_push),
    .coef_index   (push_index),
    .coef_re      (push_re),
    .coef_im      (push_im),
    .solve_done   (solve_done),
    .pivot_error  (pivot_error),
    .error_column (error_column)
  );

  // Gram macros: the converter writes in the Gram phase, the solver in the solve phase
  for (genvar m = 0; m < 5; m++) begin : g_gram
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;

    assign wr_en = acc_wr_en[m] | solve_wr_en[m];
    assign wr_addr = acc_wr_en[m] ? acc_wr_addr : solve_wr_addr[m];
    assign wr_data = acc_wr_en[m] ? acc_wr_data : solve_wr_data[m];

    sram_2p_128x64 u_gram (
      .clk          (core_clk),
      .rst          (core_reset),
      .pipe_en      (pipe_en),
      .wr_en        (wr_en),
      .wr_addr      (wr_addr),
      .wr_data      (wr_data),
      .rd_en        (solve_rd_en[m]),
      .rd_addr      (solve_rd_addr[m]),
      .rd_data      (gram_rd_data[m]),
      .host_rd_en   (host_rd_en[4 + m]),
      .host_addr    (host_addr[6:0]),
      .host_rd_data (host_gram_data[m])
    );
  end

  // Coefficient port
  coef_out u_coef_out (
    .clk        (core_clk),
    .rst_sync_n (core_rst_sync_n),
    .rst        (core_reset),
    .push       (coef_push),
    .push_index (push_index),
    .push_re    (push_re),
    .push_im    (push_im),
    .full_next  (coef_full_next),
    .empty      (coef_empty),
    .coef_valid (coef_valid),
    .coef_ready (coef_ready),
    .coef_index (coef_index),
    .coef_i     (coef_i),
    .coef_q     (coef_q)
  );

  // Register block and AXI4-Lite slave
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_toggle;
  logic [31:0] resp_rdata;
  logic [1:0]  resp_code;

  dpd_regs #(.LANES(LANES)) u_regs (
    .clk            (core_clk),
    .rst            (core_reset),
    .axi_reset      (axi_reset),
    .pipe_en        (pipe_en),
    .req_toggle     (req_toggle),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_wstrb      (req_wstrb),
    .resp_toggle    (resp_toggle),
    .resp_rdata     (resp_rdata),
    .resp_code      (resp_code),
    .start_req      (start_req),
    .cfg_loading    (cfg_loading),
    .cfg_delay1     (cfg_delay1),
    .cfg_delay2     (cfg_delay2),
    .phase          (phase),
    .busy           (busy),
    .adapt_done     (adapt_done),
    .adapt_error    (adapt_error),
    .start_rejected (start_rejected),
    .error_column   (error_column),
    .capture_active (capture_active),
    .gram_active    (gram_active),
    .solve_active   (solve_active),
    .rb_req         (rb_req),
    .rb_grant       (rb_grant),
    .host_rd_en     (host_rd_en),
    .host_addr      (host_addr),
    .host_cap_data  (host_cap_data),
    .host_gram_data (host_gram_data)
  );

  axil_slave u_axil (
    .clk             (axi_clk),
    .reset           (axi_reset),
    .core_reset      (core_reset),
    .axi_rst_sync_n  (axi_rst_sync_n),
    .core_rst_sync_n (core_rst_sync_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .req_toggle      (req_toggle),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .resp_toggle     (resp_toggle),
    .resp_rdata      (resp_rdata),
    .resp_code       (resp_code)
  );

endmodule
