// Control path bench

`timescale 1ps/1ps

module control_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int LANES = 3;
  localparam int FIRST_PUSH = 10;
  localparam int SOLVE_LENGTH = FIRST_PUSH + 3 * 31 + 1;
  localparam int STATUS_OFFSETS = 32;
  localparam int STATUS_LEAD = 46;
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_LANES = 12'h004;
  localparam logic [11:0] ADDR_CTRL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_LOADING = 12'h010;
  localparam logic [11:0] ADDR_DELAY1 = 12'h014;
  localparam logic [11:0] ADDR_DELAY2 = 12'h018;
  localparam logic [11:0] ADDR_ERROR_COLUMN = 12'h01C;
  localparam logic [11:0] ADDR_GRAM_CYCLES = 12'h020;
  localparam logic [11:0] ADDR_SOLVE_CYCLES = 12'h024;
  localparam logic [11:0] ADDR_STALL_CYCLES = 12'h028;
  localparam logic [11:0] ADDR_ADAPT_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_RB_SELECT = 12'h030;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Clocks with aligned rising edges
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  // Start axi_clk on the first core_clk rising edge, so that every other core_clk rising edge is an axi_clk one
  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      axi_clk = 1'b1;
      #(CORE_PERIOD);
      axi_clk = 1'b0;
      #(CORE_PERIOD);
    end
  end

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

  // AXI4-Lite master signals
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

  // Units under test
  logic        req_toggle;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_wstrb;
  logic        resp_toggle;
  logic [31:0] resp_rdata;
  logic [1:0]  resp_code;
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
  logic [8:0]  host_rd_en;
  logic [7:0]  host_addr;
  logic [3:0][31:0] host_cap_data;
  logic [4:0][63:0] host_gram_data;
  logic        coef_push;
  logic [4:0]  push_index;
  logic [31:0] push_re;
  logic [31:0] push_im;
  logic        coef_valid;
  logic        coef_ready = 1'b1;
  logic [5:0]  coef_index;
  logic [17:0] coef_i;
  logic [17:0] coef_q;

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

  // Phase stubs
  // The capture runs every cycle, the Gram and solve stubs only with pipe_en high,
  // as gated logic would. Their strobes are qualified with pipe_en.
  int   capture_length = 1500;
  int   gram_length = 1500;
  int   capture_count;
  int   gram_count;
  int   solve_count;
  logic pivot_mode = 1'b0;
  int   pivot_cycle = 20;
  logic [4:0] pivot_column = 5'd13;

  always @(posedge core_clk) begin
    capture_count <= core_reset || !capture_active ? 0 : capture_count + 1;
    gram_count <= core_reset || !gram_active ? 0 : gram_count + (pipe_en ? 1 : 0);
    solve_count <= core_reset || !solve_active ? 0 : solve_count + (pipe_en ? 1 : 0);
  end

  assign capture_done = capture_active && capture_count == capture_length - 1;
  assign gram_done = gram_active && pipe_en && gram_count == gram_length - 1;
  assign coef_push = solve_active && pipe_en && !pivot_mode && solve_count >= FIRST_PUSH
                     && (solve_count - FIRST_PUSH) % 3 == 0 && solve_count < SOLVE_LENGTH;
  assign push_index = 5'(31 - (solve_count - FIRST_PUSH) / 3);
  assign push_re = {1'b0, 8'd127, 23'(solve_count)};
  assign push_im = {1'b1, 8'd120, 23'(solve_count * 7)};
  assign solve_done = solve_active && pipe_en && !pivot_mode && solve_count == SOLVE_LENGTH - 1;
  assign pivot_error = solve_active && pipe_en && pivot_mode && solve_count == pivot_cycle;
  assign error_column = pivot_column;

  // Macro outputs for the readback
  // The data is valid only in the cycle after the host read, as it would be if the
  // pipeline read the macro again at once.
  always @(posedge core_clk) begin
    for (int macro = 0; macro < 4; macro++) begin
      host_cap_data[macro] <= host_rd_en[macro] ? {8'(macro), 8'hCA, 8'h00, host_addr} : $urandom;
    end
    for (int macro = 0; macro < 5; macro++) begin
      host_gram_data[macro] <= host_rd_en[4 + macro]
          ? {8'(macro + 4), 8'h1B, 9'd0, host_addr[6:0], 8'(macro + 4), 8'h6A, 9'd0, host_addr[6:0]}
          : {$urandom, $urandom};
    end
  end

  function automatic logic [31:0] window_expected(input int macro, input logic [11:0] address);
    if (macro < 4) begin
      return {8'(macro), 8'hCA, 8'h00, address[9:2]};
    end
    return {8'(macro), address[2] ? 8'h1B : 8'h6A, 9'd0, address[9:3]};
  endfunction

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  // Core-side monitors
  int          grants = 0;
  int          stall_count = 0;
  int          coefficients = 0;
  int          next_index = 31;
  logic        full_next_last = 1'b0;
  logic        adapt_done_last = 1'b0;
  int          collisions = 0;
  logic        rb_req_last = 1'b0;
  logic        rb_grant_last = 1'b0;
  logic [31:0] executed_writes [$];
  logic [31:0] loading_model = '0;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      if (pipe_en !== (!full_next_last && !rb_grant)) begin
        fail("pipe_en does not follow the buffer and the grant");
      end
      if (rb_grant !== (rb_req_last && !rb_grant_last)) begin
        fail("rb_grant not one cycle after rb_req");
      end
      if (host_rd_en != 0 && (!rb_grant || pipe_en || (host_rd_en & (host_rd_en - 9'd1)) != 0)) begin
        fail("host_rd_en outside a grant cycle or not one-hot");
      end
      if (rb_grant && host_rd_en != 0) begin
        grants++;
      end
      if (busy && !pipe_en) begin
        stall_count++;
      end
      if (coef_push && !pipe_en) begin
        fail("push without pipe_en");
      end
      if (coef_valid && coef_ready) begin
        if (coef_index != next_index) begin
          fail($sformatf("coefficient %0d out of order, expected %0d", coef_index, next_index));
        end
        next_index = next_index == 0 ? 31 : next_index - 1;
        coefficients++;
      end
      if (adapt_done && (coef_valid || next_index != 31)) begin
        fail("DONE before the last coefficient left the port");
      end
      if (u_regs.request && u_regs.req_write && req_addr == ADDR_LOADING) begin
        for (int entry = 0; entry < executed_writes.size(); entry++) begin
          if (executed_writes[entry] == req_wdata) begin
            fail($sformatf("write of %h executed twice", req_wdata));
          end
        end
        executed_writes.push_back(req_wdata);
        loading_model = req_wdata;
      end
      if (adapt_done && u_regs.write_status && u_regs.req_wstrb[1] && u_regs.req_wdata[8]) begin
        collisions++;
      end
      if (adapt_done_last && !u_regs.done_flag) begin
        fail("DONE not set after adapt_done");
      end
    end else begin
      loading_model = '0;
      next_index = 31;
    end
    full_next_last = coef_full_next;
    adapt_done_last = adapt_done && !core_reset;
    rb_req_last = rb_req;
    rb_grant_last = rb_grant;
  end

  // Outcome in the first cycle with BUSY low
  // Sampled at the rising edge before the registers update, so each value is what a read
  // request in the cycle just ended returns. A clearing STATUS write loses to the setting
  // of a flag, so no write can excuse a clear DONE or PIVOT_ERROR here. Ends forced by a
  // core reset are skipped.
  logic        end_busy_last = 1'b0;
  logic [2:0]  end_phase_last = 3'd0;
  logic        end_reset_last = 1'b1;
  logic [31:0] end_count_last = '0;
  logic [4:0]  end_column_last = '0;
  logic        done_was_clear = 1'b0;
  logic        pivot_was_clear = 1'b0;
  logic        first_idle_cycle;
  logic [31:0] status_view;
  int          ends_good = 0;
  int          ends_failed = 0;
  int          ends_good_cleared = 0;
  int          ends_failed_cleared = 0;
  int          first_idle_reads = 0;

  always @(posedge core_clk) begin
    status_view = {21'd0, u_regs.rejected_flag, u_regs.pivot_flag, u_regs.done_flag, 4'd0, busy, phase};
    first_idle_cycle = !core_reset && core_rst_sync_n && !end_reset_last && end_busy_last && !busy;

    // Check the outcome of the adaptation that just ended
    if (first_idle_cycle && end_phase_last == 3'd4) begin
      ends_good++;
      ends_good_cleared += done_was_clear;
      if (!status_view[8]) begin
        fail($sformatf("STATUS %h in the first cycle with BUSY low after a good adaptation", status_view));
      end
      if (u_regs.adapt_count !== end_count_last + 32'd1) begin
        fail($sformatf("ADAPT_COUNT %0d in the first cycle with BUSY low, expected %0d", u_regs.adapt_count,
                       end_count_last + 32'd1));
      end
    end else if (first_idle_cycle && end_phase_last == 3'd3) begin
      ends_failed++;
      ends_failed_cleared += pivot_was_clear;
      if (!status_view[9] || u_regs.error_column_reg !== end_column_last) begin
        fail($sformatf("STATUS %h, ERROR_COLUMN %0d in the first cycle with BUSY low after a pivot error at %0d",
                       status_view, u_regs.error_column_reg, end_column_last));
      end
      if (u_regs.adapt_count !== end_count_last) begin
        fail("ADAPT_COUNT counted a failed adaptation");
      end
    end else if (first_idle_cycle) begin
      fail($sformatf("BUSY fell in phase %0d", end_phase_last));
    end

    // Tie the flags to the read multiplexer
    if (req_addr[11:2] == ADDR_STATUS[11:2] && u_regs.register_value !== status_view) begin
      fail($sformatf("STATUS read value %h, flags give %h", u_regs.register_value, status_view));
    end
    if (first_idle_cycle && u_regs.request && !req_write && req_addr[11:2] == ADDR_STATUS[11:2]) begin
      first_idle_reads++;
    end

    // Note whether the flags were clear during the run
    if (busy) begin
      done_was_clear = (done_was_clear && end_busy_last) || !u_regs.done_flag;
      pivot_was_clear = (pivot_was_clear && end_busy_last) || !u_regs.pivot_flag;
    end
    end_busy_last = busy;
    end_phase_last = phase;
    end_reset_last = core_reset || !core_rst_sync_n;
    end_count_last = u_regs.adapt_count;
    end_column_last = error_column;
  end

  // Responses only for outstanding transfers
  logic write_outstanding = 1'b0;
  logic read_outstanding = 1'b0;

  always @(negedge axi_clk) begin
    if (s_axi_bvalid && !write_outstanding) begin
      fail("write response with no write outstanding");
    end
    if (s_axi_rvalid && !read_outstanding) begin
      fail("read response with no read outstanding");
    end
  end

  // AXI4-Lite master
  int timeout = 400;
  int accept_time;
  int response_time;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay, output logic [1:0] response);
    logic aw_done;
    logic w_done;
    int   cycle;
    aw_done = 1'b0;
    w_done = 1'b0;
    cycle = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    while (!(aw_done && w_done)) begin
      s_axi_awvalid = !aw_done && cycle >= aw_delay;
      s_axi_wvalid = !w_done && cycle >= w_delay;
      @(posedge axi_clk);
      if (!aw_done && !w_done && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready))) begin
        accept_time = $time;
      end
      aw_done = aw_done || (s_axi_awvalid && s_axi_awready);
      w_done = w_done || (s_axi_wvalid && s_axi_wready);
      if (aw_done && w_done) begin
        write_outstanding = 1'b1;
      end
      #100;
      cycle++;
      if (cycle > timeout) begin
        fail("write not accepted");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    cycle = 0;
    s_axi_bready = 1'b1;
    while (1) begin
      @(posedge axi_clk);
      if (s_axi_bvalid && s_axi_bready) begin
        response = s_axi_bresp;
        response_time = $time;
        break;
      end
      if (++cycle > timeout) begin
        fail("write response lost");
        response = 2'bxx;
        break;
      end
    end
    write_outstanding = 1'b0;
    #100;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int cycle;
    cycle = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (1) begin
      @(posedge axi_clk);
      if (s_axi_arready) begin
        read_outstanding = 1'b1;
        accept_time = $time;
        break;
      end
      if (++cycle > timeout) begin
        fail("read not accepted");
        break;
      end
    end
    #100;
    s_axi_arvalid = 1'b0;
    s_axi_rready = ($urandom % 2) == 0;
    cycle = 0;
    while (1) begin
      @(posedge axi_clk);
      if (s_axi_rvalid && s_axi_rready) begin
        data = s_axi_rdata;
        response = s_axi_rresp;
        response_time = $time;
        break;
      end
      if (++cycle > timeout) begin
        fail("read response lost");
        response = 2'bxx;
        break;
      end
      #100;
      s_axi_rready = 1'b1;
    end
    read_outstanding = 1'b0;
    #100;
    s_axi_rready = 1'b0;
  endtask

  task automatic write_expect(input logic [11:0] address, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, 0, 0, response);
    if (response !== expected) begin
      fail($sformatf("write of %h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected_data,
                             input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    if (response !== expected || data !== expected_data) begin
      fail($sformatf("read of %h: %h %b, expected %h %b", address, data, response, expected_data, expected));
    end
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of %h: response %b", address, response));
    end
  endtask

  task automatic wait_phase(input logic [2:0] target);
    int cycle;
    cycle = 0;
    while (phase !== target) begin
      @(posedge core_clk);
      if (++cycle > 20000) begin
        fail($sformatf("phase %0d not reached", target));
        break;
      end
    end
    #100;
  endtask

  // Register map and errors
  task automatic test_registers();
    logic [1:0] response;
    $display("control: register map and responses");
    read_expect(ADDR_ID, 32'h4450_4401, OKAY);
    read_expect(ADDR_LANES, LANES, OKAY);
    read_expect(ADDR_CTRL, 0, OKAY);
    read_expect(ADDR_STATUS, 0, OKAY);
    write_expect(ADDR_LOADING, 32'h3DCC_CCCD, OKAY);
    read_expect(ADDR_LOADING, 32'h3DCC_CCCD, OKAY);
    axi_write(ADDR_LOADING, 32'h1122_3344, 4'b0101, 0, 0, response);
    read_expect(ADDR_LOADING, 32'h3D22_CC44, OKAY);
    write_expect(ADDR_DELAY1, 32'hFFFF_FFFF, OKAY);
    read_expect(ADDR_DELAY1, 32'h0000_03FF, OKAY);
    axi_write(ADDR_DELAY2, 32'h0000_0155, 4'b0001, 0, 0, response);
    read_expect(ADDR_DELAY2, 32'h0000_0055, OKAY);
    write_expect(ADDR_DELAY2, 32'd43, OKAY);
    write_expect(ADDR_DELAY1, 32'd40, OKAY);
    write_expect(ADDR_RB_SELECT, 32'hFFFF_FFF5, OKAY);
    read_expect(ADDR_RB_SELECT, 32'h0000_0005, OKAY);
    write_expect(ADDR_ID, 32'd1, SLVERR);
    write_expect(ADDR_LANES, 32'd1, SLVERR);
    write_expect(ADDR_ERROR_COLUMN, 32'd1, SLVERR);
    write_expect(ADDR_GRAM_CYCLES, 32'd1, SLVERR);
    write_expect(ADDR_SOLVE_CYCLES, 32'd1, SLVERR);
    write_expect(ADDR_STALL_CYCLES, 32'd1, SLVERR);
    write_expect(ADDR_ADAPT_COUNT, 32'd1, SLVERR);
    write_expect(12'h400, 32'd1, SLVERR);
    write_expect(12'h034, 32'd1, SLVERR);
    write_expect(12'h800, 32'd1, SLVERR);
    read_expect(12'h034, 0, SLVERR);
    read_expect(12'h3FC, 0, SLVERR);
    read_expect(12'hC00, 0, SLVERR);
    read_expect(ADDR_LANES + 12'd3, LANES, OKAY);
    read_expect(ADDR_RB_SELECT, 32'h0000_0005, OKAY);

    // Write channel ahead of the address and behind it
    axi_write(ADDR_LOADING, 32'hA5A5_0001, 4'hF, 3, 0, response);
    read_expect(ADDR_LOADING, 32'hA5A5_0001, OKAY);
    axi_write(ADDR_LOADING, 32'hA5A5_0002, 4'hF, 0, 5, response);
    read_expect(ADDR_LOADING, 32'hA5A5_0002, OKAY);
  endtask

  // Write and read presented together
  task automatic test_write_first();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    $display("control: write and read presented in the same cycle");
    for (int order = 0; order < 3; order++) begin
      fork
        axi_write(ADDR_LOADING, 32'h5EED_0000 + order, 4'hF, order == 2 ? 1 : 0, order == 1 ? 1 : 0,
                  write_response);
        axi_read(ADDR_LOADING, data, read_response);
      join
      if (data !== 32'h5EED_0000 + order || read_response !== OKAY || write_response !== OKAY) begin
        fail($sformatf("read beside write returned %h", data));
      end
    end
  endtask

  // Readback window
  task automatic test_window(input logic capture_expected_error);
    logic [11:0] address;
    logic [31:0] expected;
    for (int macro = 0; macro < 10; macro++) begin
      write_expect(ADDR_RB_SELECT, macro, OKAY);
      for (int sample = 0; sample < 3; sample++) begin
        address = 12'h400 | 12'($urandom % 1024) & 12'hFFC;
        expected = window_expected(macro, address);
        if (macro > 8 || (macro < 4 && capture_expected_error)) begin
          read_expect(address, 0, SLVERR);
        end else begin
          read_expect(address, expected, OKAY);
        end
      end
    end
  endtask

  // One adaptation with readbacks and back-pressure
  task automatic test_adaptation(input int ready_percent);
    logic [31:0] value;
    logic [31:0] count_before;
    int          grants_before;
    int          stall_before;
    logic        stop_ready;
    $display("control: adaptation, coef_ready high %0d%% of cycles", ready_percent);
    read_value(ADDR_ADAPT_COUNT, count_before);
    grants_before = grants;
    write_expect(ADDR_CTRL, 32'd1, OKAY);
    stall_before = stall_count;
    stop_ready = 1'b0;
    fork
      begin
        while (!stop_ready) begin
          @(negedge core_clk);
          coef_ready = ($urandom % 100) < ready_percent;
        end
        coef_ready = 1'b1;
      end
      begin
        wait_phase(3'd1);
        read_expect(ADDR_STATUS, 32'h0000_0009, OKAY);
        test_window(1'b1);
        write_expect(ADDR_LOADING, 32'hBEEF_0000 + ready_percent, OKAY);
        write_expect(ADDR_DELAY1, 32'd7, OKAY);
        write_expect(ADDR_CTRL, 32'd1, OKAY);
        read_expect(ADDR_STATUS, 32'h0000_0409, OKAY);
        wait_phase(3'd2);
        test_window(1'b0);
        wait_phase(3'd3);
        for (int read = 0; read < 4; read++) begin
          write_expect(ADDR_RB_SELECT, 4 + read, OKAY);
          read_expect(12'h408 + 12'(8 * read), window_expected(4 + read, 12'h408 + 12'(8 * read)), OKAY);
        end
        wait_phase(3'd0);
        stop_ready = 1'b1;
      end
    join
    if (run_loading === cfg_loading) begin
      fail("loading written during the adaptation reached run_loading");
    end
    write_expect(ADDR_RB_SELECT, 32'd6, OKAY);
    read_expect(12'h418, window_expected(6, 12'h418), OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0500, OKAY);
    read_expect(ADDR_GRAM_CYCLES, gram_length, OKAY);
    read_expect(ADDR_SOLVE_CYCLES, SOLVE_LENGTH, OKAY);
    read_expect(ADDR_STALL_CYCLES, stall_count - stall_before, OKAY);
    read_expect(ADDR_ADAPT_COUNT, count_before + 1, OKAY);
    write_expect(ADDR_STATUS, 32'h0000_0600, OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
    axi_write(ADDR_STATUS, 32'h0000_0100, 4'b1101, 0, 0, value[1:0]);
    read_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
    write_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);
    $display("control: %0d coefficients so far, %0d grants in this run, %0d stall cycles", coefficients,
             grants - grants_before, stall_count - stall_before);
    if (grants - grants_before < 40) begin
      fail("too few readbacks granted");
    end
  endtask

  // Pivot error
  task automatic test_pivot_error();
    logic [31:0] count_before;
    $display("control: pivot error");
    read_value(ADDR_ADAPT_COUNT, count_before);
    pivot_mode = 1'b1;
    write_expect(ADDR_CTRL, 32'd1, OKAY);
    wait_phase(3'd3);
    wait_phase(3'd0);
    pivot_mode = 1'b0;
    read_expect(ADDR_STATUS, 32'h0000_0200, OKAY);
    read_expect(ADDR_ERROR_COLUMN, 32'd13, OKAY);
    read_expect(ADDR_ADAPT_COUNT, count_before, OKAY);
    write_expect(ADDR_STATUS, 32'h0000_0200, OKAY);
    if (coef_valid) begin
      fail("coefficient sent after a pivot error");
    end
  endtask

  // Reset assertion and release
  task automatic pulse_reset(input logic core, input logic axi, input int length_ps);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (axi) begin
      axi_rst_n = 1'b0;
    end
    fork
      begin
        @(posedge axi_clk);
        #1;
        if (s_axi_awready || s_axi_wready || s_axi_arready) begin
          fail("AXI ready high after the first edge of a reset");
        end
        if (axi) begin
          @(posedge axi_clk);
          #1;
          if (s_axi_bvalid || s_axi_rvalid) begin
            fail("bvalid or rvalid high at the second edge of an AXI reset");
          end
        end
      end
      begin
        if (core) begin
          @(posedge core_clk);
          #1;
          if (coef_valid) begin
            fail("coef_valid high after the first edge of a core reset");
          end
        end
      end
    join_none
    #(length_ps);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
  endtask

  // First access after a reset: the master waits with both channels valid
  logic [31:0] probe_value = 32'h7000_0000;

  task automatic probe_after_reset();
    logic [1:0] response;
    probe_value++;
    axi_write(ADDR_LOADING, probe_value, 4'hF, 0, 0, response);
    if (response !== OKAY) begin
      fail($sformatf("first write after reset: response %b", response));
    end
    read_expect(ADDR_LOADING, probe_value, OKAY);
    read_expect(ADDR_ID, 32'h4450_4401, OKAY);
  endtask

  // Each reset in each cycle of a transfer
  logic [31:0] sweep_value = 32'h6000_0000;
  int          outcome_okay;
  int          outcome_error;
  int          outcome_executed;
  int          outcome_dropped;

  task automatic reset_sweep(input logic core, input logic axi, input int kind);
    logic [1:0]  response;
    logic [31:0] data;
    int          length;
    int          release_time;
    int          assert_time;
    string       name;
    string       transfer_name;
    name = core && axi ? "both resets" : core ? "core reset" : "AXI reset";
    transfer_name = kind == 0 ? "write" : kind == 1 ? "read" : "window read";
    length = core ? 8 * CORE_PERIOD + 300 : 4 * 2 * CORE_PERIOD + 300;
    $display("control: %s in each half cycle of a %s", name, transfer_name);
    outcome_okay = 0;
    outcome_error = 0;
    outcome_executed = 0;
    outcome_dropped = 0;
    for (int offset = 0; offset < 40; offset++) begin
      sweep_value++;
      if (kind == 2) begin
        write_expect(ADDR_RB_SELECT, 4 + offset % 5, OKAY);
      end

      // Vary the toggle parity at the reset
      if (offset % 2 == 1) begin
        read_expect(ADDR_LANES, LANES, OKAY);
      end
      @(posedge axi_clk);
      #100;
      fork : transfer
        begin
          if (kind == 0) begin
            axi_write(ADDR_LOADING, sweep_value, 4'hF, 0, offset % 3, response);
            if (response === OKAY && executed_writes[executed_writes.size() - 1] !== sweep_value) begin
              fail("write answered OKAY but not executed");
            end
            outcome_okay += response === OKAY;
            outcome_error += response === SLVERR;
          end else if (kind == 1) begin
            axi_read(ADDR_ID, data, response);
            if (response === OKAY && data !== 32'h4450_4401) begin
              fail($sformatf("read answered OKAY with %h", data));
            end
            if (response === SLVERR && data !== 0) begin
              fail("read answered SLVERR with data");
            end
            outcome_okay += response === OKAY;
            outcome_error += response === SLVERR;
          end else begin
            axi_read(12'h410, data, response);
            if (response === OKAY && data !== window_expected(4 + offset % 5, 12'h410)) begin
              fail($sformatf("window read answered OKAY with %h", data));
            end
            outcome_okay += response === OKAY;
            outcome_error += response === SLVERR;
          end
        end
        begin
          #(offset * CORE_PERIOD / 2 + 50);
          assert_time = $time;
          pulse_reset(core, axi, length);
          release_time = $time;
          if (axi) begin
            disable transfer;
          end
          wait (s_axi_awready || s_axi_wready || s_axi_arready);
          if ($time - release_time > 5 * 2 * CORE_PERIOD) begin
            fail($sformatf("AXI readies rose %0d ps after release", $time - release_time));
          end
        end
      join
      if (axi) begin
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_rready = 1'b0;
        write_outstanding = 1'b0;
        read_outstanding = 1'b0;
      end
      if (core && kind == 0 && response === SLVERR && cfg_loading === sweep_value) begin
        fail("write answered SLVERR took effect after the core reset");
      end
      if (core && !axi && accept_time < assert_time && response_time > release_time && response !== SLVERR) begin
        fail("transfer accepted before the core reset not answered with SLVERR");
      end
      if (kind == 0 && executed_writes[executed_writes.size() - 1] === sweep_value) begin
        outcome_executed++;
      end else if (kind == 0) begin
        outcome_dropped++;
      end
      if (cfg_loading !== loading_model) begin
        fail($sformatf("LOADING %h after reset, executed writes give %h", cfg_loading, loading_model));
      end
      probe_after_reset();
    end
    if (axi && !core && kind == 0) begin
      $display("control: %0d transfers reached the register block before the reset, %0d did not",
               outcome_executed, outcome_dropped);
      if (kind == 0 && (outcome_executed == 0 || outcome_dropped == 0)) begin
        fail("the sweep did not cover both outcomes");
      end
    end else if (core) begin
      $display("control: %0d answered OKAY, %0d SLVERR", outcome_okay, outcome_error);
      if (core && (outcome_okay == 0 || outcome_error == 0)) begin
        fail("the sweep did not cover both outcomes");
      end
    end
  endtask

  // STATUS clear in the cycle in which DONE is set
  task automatic test_status_collision();
    $display("control: DONE clear swept across the end of an adaptation");
    capture_length = 20;
    // axi_clk is core_clk halved, so a register write lands on core cycles of one parity:
    // Gram phases of 20 and 21 cycles put the end of the adaptation on both
    for (int extra = 0; extra < 2; extra++) begin
      gram_length = 20 + extra;
      for (int offset = 170; offset < 240; offset++) begin
        write_expect(ADDR_CTRL, 32'd1, OKAY);
        wait_phase(3'd3);
        #(offset * CORE_PERIOD / 2);
        write_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
        wait_phase(3'd0);
        write_expect(ADDR_STATUS, 32'h0000_0100, OKAY);
      end
    end
    $display("control: %0d clears met the setting of DONE", collisions);
    if (collisions == 0) begin
      fail("no clear met the setting of DONE");
    end
    capture_length = 1500;
    gram_length = 1500;
  endtask

  // Poll STATUS until BUSY reads low
  int busy_high_reads;
  int busy_low_reads;
  int late_polls;

  task automatic poll_to_end(input logic failed, input logic [31:0] count_before);
    logic [31:0] value;
    logic [31:0] count;
    logic [1:0]  response;
    int          polls;
    polls = 0;
    do begin
      axi_read(ADDR_STATUS, value, response);
      polls++;
      if (response !== OKAY) begin
        fail($sformatf("STATUS read: response %b", response));
      end else if (value[3]) begin
        busy_high_reads++;
        if (value[9:8] != 2'b00) begin
          fail($sformatf("STATUS %h: outcome set while BUSY", value));
        end
      end else begin
        busy_low_reads++;
        late_polls += polls == 1;
        if (!value[8] && !value[9]) begin
          fail($sformatf("STATUS %h: BUSY low with neither DONE nor PIVOT_ERROR", value));
        end else if (value !== (failed ? 32'h0000_0200 : 32'h0000_0100)) begin
          fail($sformatf("STATUS %h after a %s adaptation", value, failed ? "failed" : "good"));
        end
      end
    end while (value[3] && polls < 100);
    if (value[3]) begin
      fail("BUSY still high after 100 STATUS reads");
    end

    // Read the counter at once
    read_value(ADDR_ADAPT_COUNT, count);
    if (count !== count_before + (failed ? 32'd0 : 32'd1)) begin
      fail($sformatf("ADAPT_COUNT %0d after a %s adaptation, %0d before", count, failed ? "failed" : "good",
                     count_before));
    end
    if (failed) begin
      read_expect(ADDR_ERROR_COLUMN, 32'd0, OKAY);
    end
  endtask

  // STATUS polled back to back across the end of an adaptation
  task automatic test_status_at_end();
    logic [31:0] count_before;
    int          reads_before;
    int          high_before;
    int          low_before;
    int          late_before;
    int          kind_reads;
    string       name;
    busy_high_reads = 0;
    busy_low_reads = 0;
    late_polls = 0;
    capture_length = 20;
    pivot_cycle = 0;
    pivot_column = 5'd0;
    for (int failed = 0; failed < 2; failed++) begin
      name = failed ? "a pivot error at column 0" : "coefficient 0 taken";
      pivot_mode = failed;
      kind_reads = first_idle_reads;

      // A read lands on core cycles of one parity, so Gram phases of 20 and 21 cycles
      // put the end on both
      for (int extra = 0; extra < 2; extra++) begin
        for (int hold = 0; hold <= (failed ? 0 : 4); hold += 4) begin
          gram_length = 20 + extra;
          $display("control: STATUS read back to back across %s, Gram phase %0d cycles, %0d cycles held",
                   name, gram_length, hold);
          reads_before = first_idle_reads;
          high_before = busy_high_reads;
          low_before = busy_low_reads;
          late_before = late_polls;
          for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
            write_expect(ADDR_STATUS, 32'h0000_0700, OKAY);
            read_value(ADDR_ADAPT_COUNT, count_before);
            write_expect(ADDR_CTRL, 32'd1, OKAY);
            fork
              begin
                // Hold coefficient 0 at the port
                if (hold > 0) begin
                  while (!(coef_valid && coef_index == 0)) begin
                    @(negedge core_clk);
                  end
                  coef_ready = 1'b0;
                  repeat (hold) @(negedge core_clk);
                  coef_ready = 1'b1;
                end
              end
              begin
                if (failed) begin
                  wait_phase(3'd1);
                  #((2 * (capture_length + gram_length) - STATUS_LEAD + offset) * CORE_PERIOD / 2);
                end else begin
                  wait_phase(3'd3);
                  #((2 * SOLVE_LENGTH - STATUS_LEAD + offset) * CORE_PERIOD / 2);
                end
                poll_to_end(failed, count_before);
              end
            join
            wait_phase(3'd0);
          end
          $display("control: %0d STATUS reads showed BUSY high, %0d low, %0d sampled the first cycle with BUSY low",
                   busy_high_reads - high_before, busy_low_reads - low_before, first_idle_reads - reads_before);
          if (late_polls != late_before) begin
            fail($sformatf("%0d polls began after the end", late_polls - late_before));
          end
        end
      end
      if (first_idle_reads == kind_reads) begin
        fail("no STATUS read sampled the first cycle with BUSY low");
      end
    end
    pivot_mode = 1'b0;
    pivot_cycle = 20;
    pivot_column = 5'd13;
    capture_length = 1500;
    gram_length = 1500;
  endtask

  initial begin
    $display("control: reset");
    repeat (12) @(posedge core_clk);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge axi_clk);
    #100;

    test_registers();
    test_write_first();
    $display("control: readback window while idle");
    test_window(1'b0);
    test_adaptation(100);
    test_adaptation(30);
    test_adaptation(3);
    test_pivot_error();
    test_status_collision();
    test_status_at_end();

    reset_sweep(1'b0, 1'b1, 0);
    reset_sweep(1'b0, 1'b1, 1);
    reset_sweep(1'b0, 1'b1, 2);
    reset_sweep(1'b1, 1'b0, 0);
    reset_sweep(1'b1, 1'b0, 1);
    reset_sweep(1'b1, 1'b0, 2);
    reset_sweep(1'b1, 1'b1, 0);
    reset_sweep(1'b1, 1'b1, 2);

    $display("control: core reset with a coefficient waiting at the port");
    coef_ready = 1'b0;
    write_expect(ADDR_CTRL, 32'd1, OKAY);
    wait (coef_valid);
    repeat (30) @(posedge core_clk);
    #300;
    pulse_reset(1'b1, 1'b0, 8 * CORE_PERIOD + 300);
    coef_ready = 1'b1;
    repeat (4) @(posedge axi_clk);
    if (coef_valid !== 1'b0 || phase !== 3'd0) begin
      fail("core reset did not stop the adaptation");
    end

    $display("control: core reset in mid-adaptation");
    write_expect(ADDR_CTRL, 32'd1, OKAY);
    wait_phase(3'd2);
    pulse_reset(1'b1, 1'b0, 8 * CORE_PERIOD + 300);
    repeat (4) @(posedge axi_clk);
    read_expect(ADDR_STATUS, 32'h0000_0000, OKAY);
    read_expect(ADDR_LOADING, 32'h0000_0000, OKAY);
    test_adaptation(50);

    // Report the ends of BUSY checked by the monitor
    $display("control: BUSY fell after %0d good adaptations (%0d with DONE clear before) and %0d failed (%0d)",
             ends_good, ends_good_cleared, ends_failed, ends_failed_cleared);
    if (ends_good_cleared == 0 || ends_failed_cleared == 0) begin
      fail("no adaptation ended with its outcome flag clear");
    end

    if (errors == 0) begin
      $display("control: PASS");
    end else begin
      $display("control: FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(400_000_000);
    fail("watchdog");
    $display("control: FAIL, %0d errors", errors);
    $finish;
  end

endmodule
