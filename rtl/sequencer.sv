// Adaptation sequencer

module sequencer (
  input  logic        clk,
  input  logic        rst,
  input  logic        start_req,
  input  logic [31:0] cfg_loading,
  input  logic [9:0]  cfg_delay1,
  input  logic [9:0]  cfg_delay2,
  input  logic        capture_done,
  input  logic        gram_done,
  input  logic        solve_done,
  input  logic        pivot_error,
  input  logic        coef_full_next,
  input  logic        coef_empty,
  input  logic        rb_req,
  output logic        rb_grant,
  output logic        pipe_en,
  output logic        arm,
  output logic        capture_active,
  output logic        gram_active,
  output logic        solve_active,
  output logic [31:0] run_loading,
  output logic [9:0]  run_delay1,
  output logic [9:0]  run_delay2,
  output logic [2:0]  phase,
  output logic        busy,
  output logic        adapt_done,
  output logic        adapt_error,
  output logic        start_rejected
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    CAPTURE = 3'd1,
    GRAM    = 3'd2,
    SOLVE   = 3'd3,
    OUTPUT  = 3'd4
  } phase_t;

  phase_t state;
  phase_t state_next;
  logic   grant_next;

  // Phase order
  always_comb begin
    state_next = state;
    case (state)
      CAPTURE: begin
        if (capture_done) begin
          state_next = GRAM;
        end
      end
      GRAM: begin
        if (gram_done) begin
          state_next = SOLVE;
        end
      end
      SOLVE: begin
        if (pivot_error) begin
          state_next = IDLE;
        end else if (solve_done) begin
          state_next = OUTPUT;
        end
      end
      OUTPUT: begin
        if (coef_empty) begin
          state_next = IDLE;
        end
      end
      default: begin
        if (start_req) begin
          state_next = CAPTURE;
        end else begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      arm <= 1'b0;
      start_rejected <= 1'b0;
    end else begin
      state <= state_next;
      arm <= start_req && state == IDLE;
      start_rejected <= start_req && state != IDLE;
    end
  end

  // Copy the configuration at start
  always_ff @(posedge clk) begin
    if (rst) begin
      run_loading <= '0;
      run_delay1 <= '0;
      run_delay2 <= '0;
    end else if (start_req && state == IDLE) begin
      run_loading <= cfg_loading;
      run_delay1 <= cfg_delay1;
      run_delay2 <= cfg_delay2;
    end
  end

  // The outcome of an adaptation, in the cycle whose edge takes state to IDLE: the status
  // register sets DONE or PIVOT_ERROR and counts at the same edge at which BUSY falls
  assign adapt_done = state == OUTPUT && coef_empty;
  assign adapt_error = state == SOLVE && pivot_error;

  assign phase = state;
  assign busy = state != IDLE;
  assign capture_active = state == CAPTURE;
  assign gram_active = state == GRAM;
  assign solve_active = state == SOLVE;

  // Pipeline enable and readback slot
  // A readback is granted one cycle with pipe_en low. rb_req is still high in the
  // grant cycle, so it is not granted again from that cycle.
  assign grant_next = rb_req && !rb_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_en <= 1'b1;
      rb_grant <= 1'b0;
    end else begin
      pipe_en <= !coef_full_next && !grant_next;
      rb_grant <= grant_next;
    end
  end

endmodule
