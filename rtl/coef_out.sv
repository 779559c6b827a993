// Coefficient output port

module coef_out (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst,
  input  logic        push,
  input  logic [4:0]  push_index,
  input  logic [31:0] push_re,
  input  logic [31:0] push_im,
  output logic        full_next,
  output logic        empty,
  output logic        coef_valid,
  input  logic        coef_ready,
  output logic [5:0]  coef_index,
  output logic [17:0] coef_i,
  output logic [17:0] coef_q
);

  localparam logic [17:0] MAX_POSITIVE = 18'h1FFFF;
  localparam logic [17:0] MAX_NEGATIVE = 18'h20000;

  // FP32 to 18 bits with 16 fractional bits, rne and saturation
  function automatic logic [17:0] to_fixed(input logic [31:0] value);
    logic        sign;
    logic [7:0]  exponent;
    logic [23:0] mantissa;
    logic [4:0]  shift;
    logic [17:0] truncated;
    logic [23:0] below_guard;
    logic        sticky;
    logic        round_up;
    logic [17:0] signed_value;
    logic [17:0] result;

    sign = value[31];
    exponent = value[30:23];
    mantissa = {1'b1, value[22:0]};

    // Keep the integer part and the guard bit, OR the rest into sticky
    shift = 5'(8'd133 - exponent);
    truncated = 18'(mantissa >> shift);
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      below_guard[bit_index] = 5'(bit_index) < shift;
    end
    sticky = |(mantissa & below_guard);
    round_up = truncated[0] & (sticky | truncated[1]);

    // Round and negate with one adder: -(q + r) = ~q + !r
    signed_value = ({1'b0, truncated[17:1]} ^ {18{sign}}) + 18'(round_up ^ sign);

    if (exponent == 8'd255 && value[22:0] != 23'd0) begin
      result = '0;
    end else if (exponent >= 8'd128) begin
      result = sign ? MAX_NEGATIVE : MAX_POSITIVE;
    end else if (exponent < 8'd110) begin
      result = '0;
    end else if (!sign && signed_value[17]) begin
      result = MAX_POSITIVE;
    end else begin
      result = signed_value;
    end
    return result;
  endfunction

  logic        clear;
  logic        pop;
  logic        tail_valid;
  logic [4:0]  tail_index;
  logic [17:0] tail_i;
  logic [17:0] tail_q;
  logic [17:0] push_i;
  logic [17:0] push_q;
  logic        head_load_tail;
  logic        head_load_push;
  logic        tail_load_push;

  // Convert on entry
  assign push_i = to_fixed(push_re);
  assign push_q = to_fixed(push_im);

  // Two-entry buffer
  // The port closes at the first edge after the core reset is asserted, one cycle
  // before the registered reset arrives.
  assign clear = rst | !rst_sync_n;
  assign pop = coef_valid & coef_ready;
  assign head_load_tail = pop & tail_valid;
  assign head_load_push = push & (!coef_valid | (pop & !tail_valid));
  assign tail_load_push = push & !head_load_push;
  assign full_next = tail_load_push | (tail_valid & !pop);
  assign empty = !coef_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      coef_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      coef_valid <= head_load_tail | head_load_push | (coef_valid & !pop);
      tail_valid <= tail_load_push | (tail_valid & !pop);
    end
  end

  // The index and data registers take the registered reset alone: only the one-bit
  // handshake registers above sample the synchronizer's asynchronous edge, so an edge
  // that meets it leaves either the old coefficient intact or no valid coefficient.
  always_ff @(posedge clk) begin
    if (rst) begin
      coef_index <= '0;
      coef_i <= '0;
      coef_q <= '0;
    end else if (head_load_tail) begin
      coef_index <= {1'b0, tail_index};
      coef_i <= tail_i;
      coef_q <= tail_q;
    end else if (head_load_push) begin
      coef_index <= {1'b0, push_index};
      coef_i <= push_i;
      coef_q <= push_q;
    end
  end

  always_ff @(posedge clk) begin
    if (tail_load_push) begin
      tail_index <= push_index;
      tail_i <= push_i;
      tail_q <= push_q;
    end
  end

endmodule
