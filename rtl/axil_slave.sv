// AXI4-Lite slave

module axil_slave (
  input  logic        clk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic        axi_rst_sync_n,
  input  logic        core_rst_sync_n,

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

  output logic        req_toggle,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_wstrb,
  input  logic        resp_toggle,
  input  logic [31:0] resp_rdata,
  input  logic [1:0]  resp_code
);

  localparam logic [1:0] SLVERR = 2'b10;

  typedef enum logic [2:0] {
    COLLECT    = 3'd0,
    WRITE_WAIT = 3'd1,
    WRITE_RESP = 3'd2,
    READ_WAIT  = 3'd3,
    READ_RESP  = 3'd4
  } slave_t;

  slave_t      state;
  slave_t      state_next;
  logic        aw_have;
  logic        w_have;
  logic        ar_have;
  logic        aw_have_next;
  logic        w_have_next;
  logic        ar_have_next;
  logic [11:0] ar_addr;
  logic        cut;
  logic        cut_now;
  logic        open_ports;
  logic        listen;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        send_write;
  logic        send_read;
  logic        response;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;

  // A transfer held while the core is in reset is never sent
  assign cut_now = cut | core_reset;

  // Writes go first when a read is held with them
  assign send_write = state == COLLECT && aw_have && w_have;
  assign send_read = state == COLLECT && ar_have && !aw_have && !w_have;

  // The answer has come when the response toggle has caught up with the request
  // toggle. Either reset takes priority over it below, so no answer is taken while
  // a reset is high.
  assign response = resp_toggle == req_toggle;

  always_comb begin
    state_next = state;
    aw_have_next = aw_have | aw_take;
    w_have_next = w_have | w_take;
    ar_have_next = ar_have | ar_take;
    case (state)
      WRITE_WAIT: begin
        if (core_reset || response) begin
          state_next = WRITE_RESP;
        end
      end
      WRITE_RESP: begin
        if (s_axi_bready) begin
          state_next = COLLECT;
        end
      end
      READ_WAIT: begin
        if (core_reset || response) begin
          state_next = READ_RESP;
        end
      end
      READ_RESP: begin
        if (s_axi_rready) begin
          state_next = COLLECT;
        end
      end
      default: begin
        if (send_write && cut_now) begin
          state_next = WRITE_RESP;
        end else if (send_write) begin
          state_next = WRITE_WAIT;
        end else if (send_read && cut_now) begin
          state_next = READ_RESP;
        end else if (send_read) begin
          state_next = READ_WAIT;
        end
        if (send_write) begin
          aw_have_next = 1'b0;
          w_have_next = 1'b0;
        end else if (send_read) begin
          ar_have_next = 1'b0;
        end
      end
    endcase
  end

  // Transfer state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= COLLECT;
      aw_have <= 1'b0;
      w_have <= 1'b0;
      ar_have <= 1'b0;
      cut <= 1'b0;
    end else begin
      state <= state_next;
      aw_have <= aw_have_next;
      w_have <= w_have_next;
      ar_have <= ar_have_next;
      if (core_reset && (aw_have || w_have || ar_have)) begin
        cut <= 1'b1;
      end else if (state_next == COLLECT && !aw_have_next && !w_have_next && !ar_have_next) begin
        cut <= 1'b0;
      end
    end
  end

  // Ready outputs
  // The readies close at the first edge after either reset is asserted, from the
  // synchronizer outputs, and open only when nothing is held.
  assign open_ports = axi_rst_sync_n && core_rst_sync_n && !reset && !core_reset;
  assign listen = open_ports && state_next == COLLECT;

  always_ff @(posedge clk) begin
    s_axi_awready <= listen && !aw_have_next && !(ar_have_next && !w_have_next);
    s_axi_wready <= listen && !w_have_next && !(ar_have_next && !aw_have_next);
    s_axi_arready <= listen && !ar_have_next && !aw_have_next && !w_have_next;
  end

  // Request to the register block
  // A transfer that a core reset has cut is answered here with SLVERR and never
  // sent, because the register block would not answer it.
  always_ff @(posedge clk) begin
    if (reset || core_reset) begin
      req_toggle <= 1'b0;
    end else if ((send_write || send_read) && !cut_now) begin
      req_toggle <= !req_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      req_addr <= s_axi_awaddr;
    end else if (send_read) begin
      req_addr <= ar_addr;
    end
    if (w_take) begin
      req_wdata <= s_axi_wdata;
      req_wstrb <= s_axi_wstrb;
    end
    if (send_write) begin
      req_write <= 1'b1;
    end else if (send_read) begin
      req_write <= 1'b0;
    end
    if (ar_take) begin
      ar_addr <= s_axi_araddr;
    end
  end

  // Responses
  always_ff @(posedge clk) begin
    if (reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= '0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= '0;
      s_axi_rdata <= '0;
    end else begin
      if (send_write && cut_now) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= SLVERR;
      end else if (state == WRITE_WAIT && core_reset) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= SLVERR;
      end else if (state == WRITE_WAIT && response) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= resp_code;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (send_read && cut_now) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= '0;
      end else if (state == READ_WAIT && core_reset) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= SLVERR;
        s_axi_rdata <= '0;
      end else if (state == READ_WAIT && response) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= resp_code;
        s_axi_rdata <= resp_rdata;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

endmodule
