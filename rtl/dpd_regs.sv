// Register block

module dpd_regs #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             axi_reset,
  input  logic             pipe_en,

  input  logic             req_toggle,
  input  logic             req_write,
  input  logic [11:0]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_wstrb,
  output logic             resp_toggle,
  output logic [31:0]      resp_rdata,
  output logic [1:0]       resp_code,

  output logic             start_req,
  output logic [31:0]      cfg_loading,
  output logic [9:0]       cfg_delay1,
  output logic [9:0]       cfg_delay2,
  input  logic [2:0]       phase,
  input  logic             busy,
  input  logic             adapt_done,
  input  logic             adapt_error,
  input  logic             start_rejected,
  input  logic [4:0]       error_column,
  input  logic             capture_active,
  input  logic             gram_active,
  input  logic             solve_active,

  output logic             rb_req,
  input  logic             rb_grant,
  output logic [8:0]       host_rd_en,
  output logic [7:0]       host_addr,
  input  logic [3:0][31:0] host_cap_data,
  input  logic [4:0][63:0] host_gram_data
);

  localparam logic [31:0] BLOCK_ID = 32'h4450_4401;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Register numbers, address bits 9:2
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_LANES        = 8'h01;
  localparam logic [7:0] REG_CTRL         = 8'h02;
  localparam logic [7:0] REG_STATUS       = 8'h03;
  localparam logic [7:0] REG_LOADING      = 8'h04;
  localparam logic [7:0] REG_DELAY1       = 8'h05;
  localparam logic [7:0] REG_DELAY2       = 8'h06;
  localparam logic [7:0] REG_ERROR_COLUMN = 8'h07;
  localparam logic [7:0] REG_GRAM_CYCLES  = 8'h08;
  localparam logic [7:0] REG_SOLVE_CYCLES = 8'h09;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h0A;
  localparam logic [7:0] REG_ADAPT_COUNT  = 8'h0B;
  localparam logic [7:0] REG_RB_SELECT    = 8'h0C;

  typedef enum logic [1:0] {
    WAIT_REQUEST = 2'd0,
    WAIT_GRANT   = 2'd1,
    WAIT_DATA    = 2'd2
  } access_t;

  access_t     access;
  logic        req_seen;
  logic        request;
  logic        in_register_space;
  logic        in_window;
  logic [7:0]  register_number;
  logic        window_allowed;
  logic        writable;
  logic        listed;
  logic [31:0] register_value;
  logic [31:0] write_mask;
  logic        write_ctrl;
  logic        write_status;
  logic        done_flag;
  logic        pivot_flag;
  logic        rejected_flag;
  logic [4:0]  error_column_reg;
  logic [3:0]  rb_select;
  logic [3:0]  rb_macro;
  logic        rb_half;
  logic [31:0] gram_cycles;
  logic [31:0] solve_cycles;
  logic [31:0] stall_cycles;
  logic [31:0] adapt_count;
  logic        start_accept;
  logic [31:0] window_value;
  logic [2:0]  gram_index;
  logic [63:0] gram_word;
  logic [31:0] gram_half;

  // Decode the request
  // A toggle difference is taken only while both resets are low, because either
  // reset clears both ends of the pair.
  assign request = access == WAIT_REQUEST && req_toggle != req_seen && !rst && !axi_reset;
  assign in_register_space = req_addr[11:10] == 2'b00;
  assign in_window = req_addr[11:10] == 2'b01;
  assign register_number = req_addr[9:2];
  assign window_allowed = rb_select <= 4'd8 && !(rb_select < 4'd4 && capture_active);

  always_comb begin
    listed = 1'b0;
    writable = 1'b0;
    if (in_register_space) begin
      case (register_number)
        REG_ID, REG_LANES, REG_ERROR_COLUMN, REG_GRAM_CYCLES, REG_SOLVE_CYCLES, REG_STALL_CYCLES,
        REG_ADAPT_COUNT: begin
          listed = 1'b1;
        end
        REG_CTRL, REG_STATUS, REG_LOADING, REG_DELAY1, REG_DELAY2, REG_RB_SELECT: begin
          listed = 1'b1;
          writable = 1'b1;
        end
        default: begin
          listed = 1'b0;
        end
      endcase
    end
  end

  always_comb begin
    case (register_number)
      REG_ID:           register_value = BLOCK_ID;
      REG_LANES:        register_value = 32'(LANES);
      REG_STATUS:       register_value = {21'd0, rejected_flag, pivot_flag, done_flag, 4'd0, busy, phase};
      REG_LOADING:      register_value = cfg_loading;
      REG_DELAY1:       register_value = {22'd0, cfg_delay1};
      REG_DELAY2:       register_value = {22'd0, cfg_delay2};
      REG_ERROR_COLUMN: register_value = {27'd0, error_column_reg};
      REG_GRAM_CYCLES:  register_value = gram_cycles;
      REG_SOLVE_CYCLES: register_value = solve_cycles;
      REG_STALL_CYCLES: register_value = stall_cycles;
      REG_ADAPT_COUNT:  register_value = adapt_count;
      REG_RB_SELECT:    register_value = {28'd0, rb_select};
      default:          register_value = '0;
    endcase
  end

  assign write_mask = {{8{req_wstrb[3]}}, {8{req_wstrb[2]}}, {8{req_wstrb[1]}}, {8{req_wstrb[0]}}};
  assign write_ctrl = request && req_write && in_register_space && register_number == REG_CTRL;
  assign write_status = request && req_write && in_register_space && register_number == REG_STATUS;

  // Answer the request
  always_ff @(posedge clk) begin
    if (rst || axi_reset) begin
      access <= WAIT_REQUEST;
      req_seen <= 1'b0;
      resp_toggle <= 1'b0;
      rb_req <= 1'b0;
    end else begin
      case (access)
        WAIT_GRANT: begin
          if (rb_grant) begin
            access <= WAIT_DATA;
            rb_req <= 1'b0;
          end
        end
        WAIT_DATA: begin
          access <= WAIT_REQUEST;
          resp_toggle <= !resp_toggle;
        end
        default: begin
          if (request) begin
            req_seen <= req_toggle;
            if (!req_write && in_window && window_allowed) begin
              access <= WAIT_GRANT;
              rb_req <= 1'b1;
            end else begin
              resp_toggle <= !resp_toggle;
            end
          end
        end
      endcase
    end
  end

  // Response data
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_rdata <= '0;
      resp_code <= OKAY;
    end else if (access == WAIT_DATA) begin
      resp_rdata <= window_value;
      resp_code <= OKAY;
    end else if (request) begin
      if (req_write) begin
        resp_rdata <= '0;
        resp_code <= listed && writable ? OKAY : SLVERR;
      end else if (in_window) begin
        resp_rdata <= '0;
        resp_code <= window_allowed ? OKAY : SLVERR;
      end else begin
        resp_rdata <= listed ? register_value : 32'd0;
        resp_code <= listed ? OKAY : SLVERR;
      end
    end
  end

  // Readback address
  always_ff @(posedge clk) begin
    if (request && in_window) begin
      rb_macro <= rb_select;
      if (rb_select < 4'd4) begin
        host_addr <= req_addr[9:2];
        rb_half <= 1'b0;
      end else begin
        host_addr <= {1'b0, req_addr[9:3]};
        rb_half <= req_addr[2];
      end
    end
  end

  always_comb begin
    host_rd_en = '0;
    if (access == WAIT_GRANT && rb_grant) begin
      host_rd_en[rb_macro] = 1'b1;
    end
  end

  // Select the word and half of the window read
  assign gram_index = rb_macro[3] ? 3'd4 : rb_macro[2:0] - 3'd4;
  assign gram_word = host_gram_data[gram_index];
  assign gram_half = rb_half ? gram_word[63:32] : gram_word[31:0];
  assign window_value = rb_macro[3] || rb_macro[2] ? gram_half : host_cap_data[rb_macro[1:0]];

  // Configuration
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_loading <= '0;
      cfg_delay1 <= '0;
      cfg_delay2 <= '0;
      rb_select <= '0;
    end else if (request && req_write && in_register_space) begin
      if (register_number == REG_LOADING) begin
        cfg_loading <= (cfg_loading & ~write_mask) | (req_wdata & write_mask);
      end
      if (register_number == REG_DELAY1) begin
        cfg_delay1 <= (cfg_delay1 & ~write_mask[9:0]) | (req_wdata[9:0] & write_mask[9:0]);
      end
      if (register_number == REG_DELAY2) begin
        cfg_delay2 <= (cfg_delay2 & ~write_mask[9:0]) | (req_wdata[9:0] & write_mask[9:0]);
      end
      if (register_number == REG_RB_SELECT && req_wstrb[0]) begin
        rb_select <= req_wdata[3:0];
      end
    end
  end

  // Start pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      start_req <= 1'b0;
    end else begin
      start_req <= write_ctrl && req_wstrb[0] && req_wdata[0];
    end
  end

  // Sticky status
  // A bit that the block sets in the cycle of a clearing write stays set.
  always_ff @(posedge clk) begin
    if (rst) begin
      done_flag <= 1'b0;
      pivot_flag <= 1'b0;
      rejected_flag <= 1'b0;
      error_column_reg <= '0;
    end else begin
      if (adapt_done) begin
        done_flag <= 1'b1;
      end else if (write_status && req_wstrb[1] && req_wdata[8]) begin
        done_flag <= 1'b0;
      end
      if (adapt_error) begin
        pivot_flag <= 1'b1;
        error_column_reg <= error_column;
      end else if (write_status && req_wstrb[1] && req_wdata[9]) begin
        pivot_flag <= 1'b0;
      end
      if (start_rejected) begin
        rejected_flag <= 1'b1;
      end else if (write_status && req_wstrb[1] && req_wdata[10]) begin
        rejected_flag <= 1'b0;
      end
    end
  end

  // Cycle counters
  // Gated logic holds while pipe_en is low, so the run counters take only cycles
  // with pipe_en high.
  assign start_accept = start_req && !busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_cycles <= '0;
      solve_cycles <= '0;
      stall_cycles <= '0;
      adapt_count <= '0;
    end else begin
      if (start_accept) begin
        gram_cycles <= '0;
        solve_cycles <= '0;
        stall_cycles <= '0;
      end else begin
        if (gram_active && pipe_en) begin
          gram_cycles <= gram_cycles + 32'd1;
        end
        if (solve_active && pipe_en) begin
          solve_cycles <= solve_cycles + 32'd1;
        end
        if (busy && !pipe_en) begin
          stall_cycles <= stall_cycles + 32'd1;
        end
      end
      if (adapt_done) begin
        adapt_count <= adapt_count + 32'd1;
      end
    end
  end

endmodule
