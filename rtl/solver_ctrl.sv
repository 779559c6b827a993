// Cholesky solver

module solver_ctrl (
  input  logic             clk,
  input  logic             rst,
  input  logic             pipe_en,
  input  logic             test_en,
  input  logic             solve_active,
  input  logic [31:0]      loading,
  output logic [4:0]       rd_en,
  output logic [4:0][6:0]  rd_addr,
  input  logic [4:0][63:0] rd_data,
  output logic [4:0]       wr_en,
  output logic [4:0][6:0]  wr_addr,
  output logic [4:0][63:0] wr_data,
  output logic             coef_push,
  output logic [4:0]       coef_index,
  output logic [31:0]      coef_re,
  output logic [31:0]      coef_im,
  output logic             solve_done,
  output logic             pivot_error,
  output logic [4:0]       error_column
);

  localparam logic [31:0] NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] HALF = 32'h3f00_0000;
  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [31:0] ONE_HALF = 32'h3fc0_0000;
  localparam logic [5:0]  RHS = 6'd32;

  // Words of u_gram4 outside the macro map keep the coefficients w_i and the unscaled
  // sums of the column being factored, so that every mapped word is written only with
  // its final value.
  localparam logic [2:0] SCRATCH_MACRO = 3'd4;
  localparam logic [6:0] SCRATCH_W = 7'd52;
  localparam logic [6:0] SCRATCH_SUM = 7'd84;

  typedef enum logic [2:0] {
    IDLE,
    START,
    FINISH,
    INNER,
    BACK,
    DRAIN,
    STOP
  } state_t;

  // What a read brings onto the bus
  typedef enum logic [2:0] {
    FOR_NONE,
    FOR_LOWER0,
    FOR_LOWER1,
    FOR_LOWER2,
    FOR_PIVOT_ROW,
    FOR_Z,
    FOR_OPERAND,
    FOR_RINV
  } purpose_t;

  // What is done with a result
  typedef enum logic [3:0] {
    KEEP_NONE,
    KEEP_PIVOT,
    KEEP_ESTIMATE,
    KEEP_RINV,
    KEEP_LOW,
    KEEP_HIGH,
    KEEP_HIGH_CARRY,
    KEEP_CARRY
  } action_t;

  // Operand sources of the multiply-add
  typedef enum logic [3:0] {
    A_NONE,
    A_LOADING,
    A_PIVOT,
    A_ESTIMATE,
    A_RESULT,
    A_BUS,
    A_HOLD,
    A_ROW_RE,
    A_ROW_IM,
    A_LOWER_RE,
    A_LOWER_IM
  } a_source_t;

  typedef enum logic [3:0] {
    B_NONE,
    B_ONE,
    B_HALF,
    B_ROW_RE,
    B_ROW_IM,
    B_Z_RE,
    B_Z_IM,
    B_ESTIMATE,
    B_RESULT
  } b_source_t;

  typedef enum logic [2:0] {
    C_NEG_ZERO,
    C_ONE_HALF,
    C_PIVOT,
    C_BUS_RE,
    C_BUS_IM,
    C_HOLD,
    C_RESULT
  } c_source_t;

  // Where a result's word location comes from
  typedef enum logic [1:0] {
    LOC_DIRECT,
    LOC_SCALE,
    LOC_DIAG
  } loc_source_t;

  typedef struct packed {
    action_t            action;
    logic               negate;
    logic               to_z;
    logic               push;
    dpd_pkg::gram_loc_t loc;
  } tag_t;

  function automatic logic [31:0] neg(input logic [31:0] value);
    return {~value[31], value[30:0]};
  endfunction

  // Sequence and tag registers
  logic gclk_control;

  clock_gate u_cg_control (.clk(clk), .enable(pipe_en | rst), .test_en(test_en), .gclk(gclk_control));

  // Sequence state
  state_t     state;
  logic [6:0] count;
  logic [4:0] column;
  logic [3:0] position;
  logic [4:0] step;
  logic [3:0] group;
  logic [5:0] base;
  logic [5:0] chain;

  // Operand registers
  logic [2:0][63:0] lower_word;
  logic [63:0]      pivot_row_word;
  logic [31:0]      z_low;
  logic [31:0]      z_high;
  logic [63:0]      z_word;
  logic [31:0]      imag_hold;
  logic [31:0]      carry_real;
  logic [31:0]      pivot;
  logic [31:0]      estimate;
  logic [31:0]      seed;
  logic [31:0]      result;

  // Read and bus registers
  logic                 read_valid;
  dpd_pkg::gram_loc_t   read_loc;
  purpose_t             read_purpose;
  logic [4:0]           bus_select;
  dpd_pkg::gram_loc_t   bus_loc;
  dpd_pkg::gram_loc_t   scale_loc;
  dpd_pkg::gram_loc_t   diag_loc;
  purpose_t             bus_purpose;
  logic [63:0]          bus_word;
  logic [31:0]          bus_re;
  logic [31:0]          bus_im;

  always_comb begin
    bus_word = '0;
    for (int macro = 0; macro < 5; macro++) begin
      bus_word = bus_word | ({64{bus_select[macro]}} & rd_data[macro]);
    end
  end
  assign bus_re = bus_word[31:0];
  assign bus_im = bus_word[63:32];

  // Result tags follow the multiply-add pipeline
  action_t [4:0]            tag_action;
  logic [4:0]               tag_push;
  logic [4:0]               tag_negate;
  logic [4:0]               tag_to_z;
  dpd_pkg::gram_loc_t [4:0] tag_loc;

  // Write and strobe registers
  logic               write_valid;
  dpd_pkg::gram_loc_t write_loc;
  logic [31:0]        write_low;
  logic [31:0]        write_high;
  logic [63:0]        write_word;
  logic               push;
  logic [4:0]         push_index;
  logic               done;
  logic               failed;
  logic [4:0]         failed_column;

  // Column and group shape
  logic            shape_a;
  logic            first_group;
  logic            last_step;
  logic [2:0]      slot;
  logic            second_op;
  logic [1:0]      slot_unit;
  logic            slot_imag;
  logic [2:0][5:0] unit_row;
  logic [2:0]      unit_valid;
  logic            next_exists;
  logic [5:0]      next_base;
  logic [2:0][5:0] next_row;
  logic [2:0]      next_valid;
  logic [5:0]      step_row;

  assign shape_a = group[0];
  assign first_group = group == 4'd0;
  assign last_step = step == column - 5'd1;
  assign second_op = position >= 4'd5;
  assign slot = second_op ? 3'(position - 4'd5) : position[2:0];
  assign step_row = {1'b0, step} + 6'd1;

  always_comb begin
    if (shape_a) begin
      slot_unit = slot[2] ? 2'd2 : {1'b0, slot[1]};
      slot_imag = slot[0];
    end else begin
      slot_unit = slot == 3'd0 ? 2'd0 : (slot <= 3'd2 ? 2'd1 : 2'd2);
      slot_imag = ~slot[0];
    end
  end

  assign next_base = base + (shape_a ? 6'd3 : 6'd2);
  assign next_exists = base <= 6'd29;

  for (genvar unit = 0; unit < 3; unit++) begin : g_unit
    assign unit_row[unit] = base + 6'(unit) - (shape_a ? 6'd0 : 6'd1);
    assign unit_valid[unit] = ~unit_row[unit][5];
    assign next_row[unit] = next_base + 6'(unit) - (shape_a ? 6'd1 : 6'd0);
    assign next_valid[unit] = ~next_row[unit][5];
  end

  // The last group leaves slot 4 free when unit 2 has no row. From column 4 on it has
  // at least four steps, enough for the seven dependent operations at five-cycle spacing.
  logic       rsqrt_early;
  logic [2:0] rsqrt_op;
  logic       rsqrt_start;

  assign rsqrt_early = !first_group && !unit_valid[2] && column >= 5'd4;
  assign rsqrt_op = step > 5'd3 ? 3'd7 : {step[1:0], second_op};
  assign rsqrt_start = state == INNER && rsqrt_early && !next_exists && position == 4'd4 && step == 5'd0;

  // Finish phase: scaling row index of the read and of the two operations
  logic [6:0] scale_read;
  logic [6:0] scale_locate;
  logic [6:0] scale_real;
  logic [6:0] scale_imag;
  logic [6:0] scale_rows;
  logic [6:0] prefetch_z;
  logic [6:0] prefetch_row;
  logic [6:0] prefetch_init;
  logic       column_last;

  assign scale_read = (count - 7'd31) >> 1;
  assign scale_locate = (count - 7'd32) >> 1;
  assign scale_real = (count - 7'd33) >> 1;
  assign scale_imag = (count - 7'd34) >> 1;
  assign scale_rows = 7'd31 - {2'b0, column};
  assign prefetch_row = 7'd95 - {1'b0, column, 1'b0};
  assign prefetch_z = prefetch_row + 7'd1;
  assign prefetch_init = prefetch_row + 7'd2;
  assign column_last = column == 5'd31;

  // Back substitution: chain i has 31 - i steps, then the final step
  logic       back_final;
  logic       back_single;
  logic [5:0] back_next_k;

  assign back_final = chain[5] || ({1'b0, step} == 6'd31 - chain);
  assign back_single = chain == 6'd31;
  assign back_next_k = chain + {1'b0, step} + 6'd2;

  // Pivot check after flushing
  logic pivot_bad;
  logic pivot_stop;

  // A pivot fails when its sign is set or its biased exponent is below 3 or above 251: outside
  // 2**-124 .. 2**125 the reciprocal square root's Newton steps would flush or overflow
  assign pivot_bad = pivot[30:23] < 8'd3 || pivot[30:23] > 8'd251 || pivot[31];
  assign pivot_stop = pivot_bad && ((state == FINISH && count == 7'd1) || rsqrt_start);

  // Issue and read decode
  a_source_t   a_from;
  logic [1:0]  a_unit;
  logic        a_negate;
  b_source_t   b_from;
  c_source_t   c_from;
  logic        c_negate;
  tag_t        issue;
  loc_source_t loc_from;
  logic [6:0]  loc_addr;
  logic        keep_scale_loc;
  logic        keep_diag_loc;
  logic        keep_push_index;
  logic        read_request;
  logic [5:0]  read_i;
  logic [5:0]  read_j;
  logic        read_scratch;
  logic [6:0]  read_scratch_addr;
  purpose_t    read_for;

  always_comb begin
    logic [1:0]  unit;
    logic        is_diagonal;
    logic        is_forward;
    logic        unit_ok;

    a_from = A_NONE;
    a_unit = '0;
    a_negate = 1'b0;
    b_from = B_NONE;
    c_from = C_NEG_ZERO;
    c_negate = 1'b0;
    issue = '0;
    loc_from = LOC_DIRECT;
    loc_addr = '0;
    keep_scale_loc = 1'b0;
    keep_diag_loc = 1'b0;
    keep_push_index = 1'b0;
    read_request = 1'b0;
    read_i = '0;
    read_j = '0;
    read_scratch = 1'b0;
    read_scratch_addr = '0;
    read_for = FOR_NONE;

    unit = slot_unit;
    is_diagonal = first_group && unit == 2'd0;
    is_forward = first_group && unit == 2'd1;
    unit_ok = is_diagonal || unit_valid[unit];

    case (state)
      // Loaded pivot of column 0
      START: begin
        if (count == 7'd0) begin
          read_request = 1'b1;
          read_for = FOR_OPERAND;
        end
        if (count == 7'd2) begin
          a_from = A_LOADING;
          b_from = B_ONE;
          c_from = C_BUS_RE;
          issue.action = KEEP_PIVOT;
          keep_diag_loc = 1'b1;
        end
      end

      // Reciprocal square root, next loaded pivot, scaling of the column. Half the pivot
      // replaces the pivot, which is no longer needed once its seed is taken.
      FINISH: begin
        case (count)
          7'd1: begin
            a_from = A_PIVOT;
            b_from = B_HALF;
            c_from = C_NEG_ZERO;
            issue.action = KEEP_PIVOT;
          end
          7'd2: begin
            a_from = A_ESTIMATE;
            b_from = B_ESTIMATE;
            c_from = C_NEG_ZERO;
          end
          7'd30: begin
            if (!column_last) begin
              read_request = 1'b1;
              read_i = {1'b0, column} + 6'd1;
              read_j = {1'b0, column} + 6'd1;
              read_for = FOR_OPERAND;
            end
          end
          7'd32: begin
            if (!column_last) begin
              a_from = A_LOADING;
              b_from = B_ONE;
              c_from = C_BUS_RE;
              issue.action = KEEP_PIVOT;
              keep_diag_loc = 1'b1;
            end
          end
          7'd7, 7'd22: begin
            a_from = A_PIVOT;
            a_negate = 1'b1;
            b_from = B_RESULT;
            c_from = C_ONE_HALF;
          end
          7'd12: begin
            a_from = A_ESTIMATE;
            b_from = B_RESULT;
            c_from = C_NEG_ZERO;
            issue.action = KEEP_ESTIMATE;
          end
          7'd17: begin
            a_from = A_RESULT;
            b_from = B_RESULT;
            c_from = C_NEG_ZERO;
          end
          7'd27: begin
            a_from = A_ESTIMATE;
            b_from = B_RESULT;
            c_from = C_NEG_ZERO;
            issue.action = KEEP_RINV;
            loc_from = LOC_DIAG;
          end
          default: begin
          end
        endcase

        // Read each unscaled sum, locate its word in the next cycle with no read, then
        // scale the two halves. Column 0 has no sums to take, so its starting values are
        // read from the words themselves.
        if (count >= 7'd31 && count[0] && scale_read <= scale_rows) begin
          read_request = 1'b1;
          read_scratch = column != 5'd0;
          read_scratch_addr = SCRATCH_SUM + scale_read;
          read_j = scale_read == 7'd0 ? RHS : 6'(scale_read);
          read_for = FOR_OPERAND;
        end
        if (count >= 7'd32 && !count[0] && scale_locate <= scale_rows) begin
          read_i = {1'b0, column};
          read_j = scale_locate == 7'd0 ? RHS : 6'(scale_locate) + {1'b0, column};
        end
        if (count >= 7'd33 && count[0] && scale_real <= scale_rows) begin
          a_from = A_BUS;
          b_from = B_ESTIMATE;
          c_from = C_NEG_ZERO;
          issue.action = KEEP_LOW;
          keep_scale_loc = 1'b1;
        end
        if (count >= 7'd34 && !count[0] && scale_imag <= scale_rows) begin
          a_from = A_HOLD;
          a_negate = scale_imag != 7'd0;
          b_from = B_ESTIMATE;
          c_from = C_NEG_ZERO;
          issue.action = KEEP_HIGH;
          loc_from = LOC_SCALE;
        end

        // First reads of the next column
        if (!column_last) begin
          if (count == prefetch_z) begin
            read_request = 1'b1;
            read_i = '0;
            read_j = RHS;
            read_for = FOR_Z;
          end
          if (count == prefetch_row) begin
            read_request = 1'b1;
            read_i = '0;
            read_j = {1'b0, column} + 6'd1;
            read_for = FOR_PIVOT_ROW;
          end
          if (count == prefetch_init) begin
            read_request = 1'b1;
            read_i = {1'b0, column} + 6'd1;
            read_j = RHS;
            read_for = FOR_OPERAND;
          end
        end
      end

      // Inner products of one group of chains
      INNER: begin
        if (unit_ok) begin
          a_unit = unit;
          if (is_diagonal || is_forward) begin
            a_from = second_op ? A_ROW_IM : A_ROW_RE;
            a_negate = !(is_forward && !slot_imag && second_op);
          end else begin
            a_from = second_op == slot_imag ? A_LOWER_RE : A_LOWER_IM;
            a_negate = !(slot_imag && second_op);
          end
          if (is_diagonal || !is_forward) begin
            b_from = second_op ? B_ROW_IM : B_ROW_RE;
          end else begin
            b_from = second_op == slot_imag ? B_Z_RE : B_Z_IM;
          end

          // The first operation of a chain adds its starting value
          if (step == 5'd0 && !second_op) begin
            if (is_diagonal) begin
              c_from = C_PIVOT;
            end else if (!slot_imag) begin
              c_from = C_BUS_RE;
            end else if (is_forward) begin
              c_from = C_HOLD;
            end else if (!shape_a && slot == 3'd0) begin
              c_from = C_BUS_IM;
              c_negate = 1'b1;
            end else begin
              c_from = C_HOLD;
              c_negate = 1'b1;
            end
          end else begin
            c_from = C_RESULT;
          end

          // Unscaled sums go to the scratch words by row offset, the imaginary part negated
          if (second_op && last_step) begin
            loc_addr = is_forward ? SCRATCH_SUM : SCRATCH_SUM + 7'(unit_row[unit] - {1'b0, column});
            if (is_diagonal) begin
              issue.action = KEEP_PIVOT;
            end else if (shape_a && slot == 3'd4) begin
              issue.action = KEEP_CARRY;
            end else if (!slot_imag) begin
              issue.action = KEEP_LOW;
            end else if (!shape_a && slot == 3'd0) begin
              issue.action = KEEP_HIGH_CARRY;
              issue.negate = 1'b1;
            end else begin
              issue.action = KEEP_HIGH;
              issue.negate = !is_forward;
            end
          end
        end

        // Reciprocal square root in the free last slot of the column's last group
        if (rsqrt_early && !next_exists && slot == 3'd4 && rsqrt_op <= 3'd6) begin
          case (rsqrt_op)
            3'd0: begin
              a_from = A_PIVOT;
              b_from = B_HALF;
              c_from = C_NEG_ZERO;
              issue.action = KEEP_PIVOT;
            end
            3'd1: begin
              a_from = A_ESTIMATE;
              b_from = B_ESTIMATE;
              c_from = C_NEG_ZERO;
            end
            3'd2, 3'd5: begin
              a_from = A_PIVOT;
              a_negate = 1'b1;
              b_from = B_RESULT;
              c_from = C_ONE_HALF;
            end
            3'd3: begin
              a_from = A_ESTIMATE;
              b_from = B_RESULT;
              c_from = C_NEG_ZERO;
              issue.action = KEEP_ESTIMATE;
            end
            3'd4: begin
              a_from = A_RESULT;
              b_from = B_RESULT;
              c_from = C_NEG_ZERO;
            end
            default: begin
              a_from = A_ESTIMATE;
              b_from = B_RESULT;
              c_from = C_NEG_ZERO;
              issue.action = KEEP_RINV;
              loc_from = LOC_DIAG;
            end
          endcase
        end

        // Operand reads, one step ahead
        case (position)
          4'd9: begin
            if (last_step && next_exists) begin
              if (!shape_a && next_valid[2]) begin
                read_request = 1'b1;
                read_j = next_row[2];
                read_for = FOR_LOWER2;
              end
              if (shape_a && next_valid[1]) begin
                read_request = 1'b1;
                read_i = {1'b0, column};
                read_j = next_row[1];
                read_for = FOR_OPERAND;
              end
            end
          end
          4'd0: begin
            if (step == 5'd0 && shape_a && unit_valid[1]) begin
              read_request = 1'b1;
              read_i = {1'b0, column};
              read_j = unit_row[1];
              read_for = FOR_OPERAND;
            end
            if (step == 5'd0 && !shape_a && unit_valid[2]) begin
              read_request = 1'b1;
              read_j = unit_row[2];
              read_for = FOR_LOWER2;
            end
          end
          4'd1, 4'd2: begin
            if (step == 5'd0 && shape_a == position[1] && unit_valid[2]) begin
              read_request = 1'b1;
              read_i = {1'b0, column};
              read_j = unit_row[2];
              read_for = FOR_OPERAND;
            end
          end
          4'd4: begin
            if (!last_step && !first_group && unit_valid[0]) begin
              read_request = 1'b1;
              read_i = step_row;
              read_j = unit_row[0];
              read_for = FOR_LOWER0;
            end
            if (last_step && next_exists && next_valid[0]) begin
              read_request = 1'b1;
              read_j = next_row[0];
              read_for = FOR_LOWER0;
            end
          end
          4'd6: begin
            if (!last_step && first_group) begin
              read_request = 1'b1;
              read_i = step_row;
              read_j = RHS;
              read_for = FOR_Z;
            end
            if (!last_step && !first_group && unit_valid[1]) begin
              read_request = 1'b1;
              read_i = step_row;
              read_j = unit_row[1];
              read_for = FOR_LOWER1;
            end
            if (last_step && next_exists && next_valid[1]) begin
              read_request = 1'b1;
              read_j = next_row[1];
              read_for = FOR_LOWER1;
            end
          end
          4'd7: begin
            if (!last_step || next_exists) begin
              read_request = 1'b1;
              read_i = last_step ? 6'd0 : step_row;
              read_j = {1'b0, column};
              read_for = FOR_PIVOT_ROW;
            end
          end
          4'd8: begin
            if (!last_step && unit_valid[2]) begin
              read_request = 1'b1;
              read_i = step_row;
              read_j = unit_row[2];
              read_for = FOR_LOWER2;
            end
            if (last_step && next_exists && next_valid[0]) begin
              read_request = 1'b1;
              read_i = {1'b0, column};
              read_j = next_row[0];
              read_for = FOR_OPERAND;
            end
          end
          default: begin
          end
        endcase
      end

      // Back substitution, one chain pair per coefficient
      BACK: begin
        if (!back_final) begin
          case (position)
            4'd0: begin
              a_from = A_LOWER_RE;
              a_negate = 1'b1;
              b_from = B_Z_RE;
              c_from = step == 5'd0 ? C_BUS_RE : C_RESULT;
            end
            4'd1: begin
              a_from = A_LOWER_RE;
              a_negate = 1'b1;
              b_from = B_Z_IM;
              c_from = step == 5'd0 ? C_HOLD : C_RESULT;
            end
            4'd5: begin
              a_from = A_LOWER_IM;
              a_negate = 1'b1;
              b_from = B_Z_IM;
              c_from = C_RESULT;
            end
            4'd6: begin
              a_from = A_LOWER_IM;
              b_from = B_Z_RE;
              c_from = C_RESULT;
            end
            default: begin
            end
          endcase
          if (back_next_k <= 6'd31 && position == 4'd4) begin
            read_request = 1'b1;
            read_i = chain;
            read_j = back_next_k;
            read_for = FOR_LOWER0;
          end
          if (back_next_k <= 6'd31 && position == 4'd6) begin
            read_request = 1'b1;
            read_scratch = 1'b1;
            read_scratch_addr = SCRATCH_W + 7'(back_next_k);
            read_for = FOR_Z;
          end
        end else begin
          if (!chain[5] && position == 4'd0) begin
            a_from = back_single ? A_BUS : A_RESULT;
            b_from = B_ESTIMATE;
            c_from = C_NEG_ZERO;
            issue.action = KEEP_LOW;
            issue.to_z = 1'b1;
          end
          if (!chain[5] && position == 4'd1) begin
            keep_push_index = 1'b1;
            a_from = back_single ? A_HOLD : A_RESULT;
            b_from = B_ESTIMATE;
            c_from = C_NEG_ZERO;
            issue.action = KEEP_HIGH;
            issue.to_z = 1'b1;
            issue.push = 1'b1;
            loc_addr = SCRATCH_W + 7'(chain);
          end

          // Reads for the chain of the next lower index
          if (chain != 6'd0) begin
            case (position)
              4'd0: begin
                if (!chain[5]) begin
                  read_request = 1'b1;
                  read_i = chain - 6'd1;
                  read_j = chain;
                  read_for = FOR_LOWER0;
                end
              end
              4'd2: begin
                read_request = 1'b1;
                read_i = chain - 6'd1;
                read_j = chain - 6'd1;
                read_for = FOR_RINV;
              end
              4'd4: begin
                read_request = 1'b1;
                read_i = chain - 6'd1;
                read_j = RHS;
                read_for = FOR_OPERAND;
              end
              default: begin
              end
            endcase
          end
        end
      end

      default: begin
      end
    endcase

    case (loc_from)
      LOC_SCALE: issue.loc = scale_loc;
      LOC_DIAG: issue.loc = diag_loc;
      default: issue.loc = '{macro: SCRATCH_MACRO, addr: loc_addr};
    endcase
  end

  // Sequence
  always_ff @(posedge gclk_control) begin
    if (rst) begin
      state <= IDLE;
      count <= '0;
      column <= '0;
      position <= '0;
      step <= '0;
      group <= '0;
      base <= '0;
      chain <= '0;
      done <= 1'b0;
      failed <= 1'b0;
      failed_column <= '0;
    end else begin
      done <= 1'b0;
      failed <= 1'b0;
      case (state)
        IDLE: begin
          if (solve_active) begin
            state <= START;
            count <= '0;
            column <= '0;
          end
        end

        START: begin
          count <= count + 7'd1;
          if (count == 7'd6) begin
            state <= FINISH;
            count <= '0;
          end
        end

        FINISH: begin
          count <= count + 7'd1;
          if (pivot_stop) begin
            state <= STOP;
            failed <= 1'b1;
            failed_column <= column;
          end else if (column_last && count == 7'd35) begin
            state <= BACK;
            chain <= 6'd32;
            step <= '0;
            position <= '0;
          end else if (!column_last && count == prefetch_init) begin
            state <= INNER;
            column <= column + 5'd1;
            base <= {1'b0, column} + 6'd1;
            group <= '0;
            step <= '0;
            position <= '0;
          end
        end

        INNER: begin
          if (pivot_stop) begin
            state <= STOP;
            failed <= 1'b1;
            failed_column <= column;
          end else if (position == 4'd9) begin
            position <= '0;
            if (!last_step) begin
              step <= step + 5'd1;
            end else if (next_exists) begin
              step <= '0;
              group <= group + 4'd1;
              base <= next_base;
            end else begin
              state <= FINISH;
              count <= rsqrt_early ? 7'd30 : 7'd0;
            end
          end else begin
            position <= position + 4'd1;
          end
        end

        BACK: begin
          if (!back_final && position == 4'd9) begin
            position <= '0;
            step <= step + 5'd1;
          end else if (back_final && position == 4'd5) begin
            position <= '0;
            step <= '0;
            chain <= chain - 6'd1;
            if (chain == 6'd0) begin
              state <= DRAIN;
            end
          end else begin
            position <= position + 4'd1;
          end
        end

        DRAIN: begin
          if (push) begin
            state <= STOP;
            done <= 1'b1;
          end
        end

        default: begin
          if (!solve_active) begin
            state <= IDLE;
          end
        end
      endcase

      // A dropped solve_active stops a running solve
      if (!solve_active && state != IDLE && state != STOP) begin
        state <= IDLE;
      end
    end
  end

  // Reads and the bus
  always_ff @(posedge gclk_control) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_purpose <= FOR_NONE;
      bus_purpose <= FOR_NONE;
    end else begin
      read_valid <= read_request;
      read_purpose <= read_request ? read_for : FOR_NONE;
      bus_purpose <= read_purpose;
    end
  end

  always_ff @(posedge gclk_control) begin
    if (read_scratch) begin
      read_loc <= '{macro: SCRATCH_MACRO, addr: read_scratch_addr};
    end else begin
      read_loc <= dpd_pkg::gram_addr(read_i, read_j);
    end
    for (int macro = 0; macro < 5; macro++) begin
      bus_select[macro] <= read_loc.macro == 3'(macro);
    end
    bus_loc <= read_loc;
  end

  // Tags
  always_ff @(posedge gclk_control) begin
    if (rst) begin
      tag_action <= {5{KEEP_NONE}};
      tag_push <= '0;
    end else begin
      tag_action <= {tag_action[3:0], (state == IDLE || state == STOP) ? KEEP_NONE : issue.action};
      tag_push <= {tag_push[3:0], issue.push};
    end
  end

  always_ff @(posedge gclk_control) begin
    tag_negate <= {tag_negate[3:0], issue.negate};
    tag_to_z <= {tag_to_z[3:0], issue.to_z};
    tag_loc <= {tag_loc[3:0], issue.loc};
  end

  // Locations of the scaled and diagonal words, and the index of the next push
  always_ff @(posedge gclk_control) begin
    if (keep_scale_loc) begin
      scale_loc <= read_loc;
    end
    if (keep_diag_loc) begin
      diag_loc <= bus_loc;
    end
    if (keep_push_index) begin
      push_index <= chain[4:0];
    end
  end

  // Data registers load through their own clock gates, which open with pipe_en and the
  // register's load condition.
  action_t    action;
  logic       load_z_low;
  logic       load_z_high;
  logic       load_seed;
  logic       load_estimate;
  logic       load_write_low;
  logic       load_write_high;
  logic [2:0] load_lower;

  assign action = tag_action[4];
  assign load_z_low = bus_purpose == FOR_Z || (tag_to_z[4] && action == KEEP_LOW);
  assign load_z_high = bus_purpose == FOR_Z || (tag_to_z[4] && action == KEEP_HIGH);
  assign load_seed = (state == FINISH && count == 7'd1) || rsqrt_start;
  assign load_estimate = action == KEEP_ESTIMATE || action == KEEP_RINV || bus_purpose == FOR_RINV || load_seed;
  assign load_write_low = action inside {KEEP_RINV, KEEP_LOW, KEEP_HIGH_CARRY};
  assign load_write_high = action inside {KEEP_RINV, KEEP_HIGH, KEEP_HIGH_CARRY};
  assign load_lower[0] = bus_purpose == FOR_LOWER0;
  assign load_lower[1] = bus_purpose == FOR_LOWER1;
  assign load_lower[2] = bus_purpose == FOR_LOWER2;

  logic gclk_row;
  logic gclk_hold;
  logic gclk_z_low;
  logic gclk_z_high;
  logic gclk_carry;
  logic gclk_pivot;
  logic gclk_estimate;
  logic gclk_write_low;
  logic gclk_write_high;

  clock_gate u_cg_row (
    .clk(clk), .enable((pipe_en & (bus_purpose == FOR_PIVOT_ROW)) | rst), .test_en(test_en), .gclk(gclk_row));
  clock_gate u_cg_hold (
    .clk(clk), .enable((pipe_en & (bus_purpose == FOR_OPERAND)) | rst), .test_en(test_en), .gclk(gclk_hold));
  clock_gate u_cg_z_low (.clk(clk), .enable((pipe_en & load_z_low) | rst), .test_en(test_en), .gclk(gclk_z_low));
  clock_gate u_cg_z_high (.clk(clk), .enable((pipe_en & load_z_high) | rst), .test_en(test_en), .gclk(gclk_z_high));
  clock_gate u_cg_carry (
    .clk(clk), .enable((pipe_en & (action == KEEP_CARRY)) | rst), .test_en(test_en), .gclk(gclk_carry));
  clock_gate u_cg_pivot (
    .clk(clk), .enable((pipe_en & (action == KEEP_PIVOT)) | rst), .test_en(test_en), .gclk(gclk_pivot));
  clock_gate u_cg_estimate (
    .clk(clk), .enable((pipe_en & load_estimate) | rst), .test_en(test_en), .gclk(gclk_estimate));
  clock_gate u_cg_write_low (
    .clk(clk), .enable((pipe_en & load_write_low) | rst), .test_en(test_en), .gclk(gclk_write_low));
  clock_gate u_cg_write_high (
    .clk(clk), .enable((pipe_en & load_write_high) | rst), .test_en(test_en), .gclk(gclk_write_high));

  // Lower-triangle operands, one register per unit
  for (genvar unit = 0; unit < 3; unit++) begin : g_lower
    logic gclk_lower;

    clock_gate u_cg_lower (
      .clk(clk), .enable((pipe_en & load_lower[unit]) | rst), .test_en(test_en), .gclk(gclk_lower));

    logic [63:0] word;

    always_ff @(posedge gclk_lower) begin
      word <= bus_word;
    end

    assign lower_word[unit] = word;
  end

  // Shared operands and held halves
  always_ff @(posedge gclk_row) begin
    pivot_row_word <= bus_word;
  end

  always_ff @(posedge gclk_hold) begin
    imag_hold <= bus_im;
  end

  always_ff @(posedge gclk_z_low) begin
    z_low <= bus_purpose == FOR_Z ? bus_re : result;
  end

  always_ff @(posedge gclk_z_high) begin
    z_high <= bus_purpose == FOR_Z ? bus_im : result;
  end

  assign z_word = {z_high, z_low};

  always_ff @(posedge gclk_carry) begin
    carry_real <= result;
  end

  // Reciprocal square root registers
  rsqrt_seed u_seed (
    .d    (pivot),
    .seed (seed)
  );

  always_ff @(posedge gclk_pivot) begin
    pivot <= result;
  end

  // The estimate ends as the reciprocal square root, which back substitution reloads
  always_ff @(posedge gclk_estimate) begin
    if (load_seed) begin
      estimate <= seed;
    end else if (bus_purpose == FOR_RINV) begin
      estimate <= bus_re;
    end else begin
      estimate <= result;
    end
  end

  // Word to write, assembled from two results
  always_ff @(posedge gclk_write_low) begin
    write_low <= action == KEEP_HIGH_CARRY ? carry_real : result;
  end

  always_ff @(posedge gclk_write_high) begin
    if (action == KEEP_RINV) begin
      write_high <= '0;
    end else begin
      write_high <= tag_negate[4] ? neg(result) : result;
    end
    write_loc <= tag_loc[4];
  end

  assign write_word = {write_high, write_low};

  always_ff @(posedge gclk_control) begin
    if (rst) begin
      write_valid <= 1'b0;
      push <= 1'b0;
    end else begin
      write_valid <= tag_action[4] inside {KEEP_RINV, KEEP_HIGH, KEEP_HIGH_CARRY} && !pivot_stop &&
                     state != STOP && state != IDLE;
      push <= tag_push[4];
    end
  end

  // Operand selects
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic [31:0] a_value;
  logic [31:0] c_value;
  logic [63:0] lower_selected;

  assign lower_selected = lower_word[a_unit];

  always_comb begin
    case (a_from)
      A_LOADING: a_value = loading;
      A_PIVOT: a_value = pivot;
      A_ESTIMATE: a_value = estimate;
      A_RESULT: a_value = result;
      A_BUS: a_value = bus_re;
      A_HOLD: a_value = imag_hold;
      A_ROW_RE: a_value = pivot_row_word[31:0];
      A_ROW_IM: a_value = pivot_row_word[63:32];
      A_LOWER_RE: a_value = lower_selected[31:0];
      A_LOWER_IM: a_value = lower_selected[63:32];
      default: a_value = '0;
    endcase
    case (b_from)
      B_ONE: operand_b = ONE;
      B_HALF: operand_b = HALF;
      B_ROW_RE: operand_b = pivot_row_word[31:0];
      B_ROW_IM: operand_b = pivot_row_word[63:32];
      B_Z_RE: operand_b = z_word[31:0];
      B_Z_IM: operand_b = z_word[63:32];
      B_ESTIMATE: operand_b = estimate;
      B_RESULT: operand_b = result;
      default: operand_b = '0;
    endcase
    case (c_from)
      C_ONE_HALF: c_value = ONE_HALF;
      C_PIVOT: c_value = pivot;
      C_BUS_RE: c_value = bus_re;
      C_BUS_IM: c_value = bus_im;
      C_HOLD: c_value = imag_hold;
      C_RESULT: c_value = result;
      default: c_value = NEG_ZERO;
    endcase
  end

  assign operand_a = {a_value[31] ^ a_negate, a_value[30:0]};
  assign operand_c = {c_value[31] ^ c_negate, c_value[30:0]};

  // Multiply-add
  fp32_fma u_fma (
    .clk     (clk),
    .rst     (rst),
    .pipe_en (pipe_en),
    .test_en (test_en),
    .a       (operand_a),
    .b       (operand_b),
    .c       (operand_c),
    .r       (result)
  );

  // A macro word is never read and written in one cycle, and an operand taken from the
  // bus was read for that purpose
  assert property (@(posedge clk) disable iff (rst)
    !(pipe_en && read_valid && write_valid && read_loc == write_loc));
  assert property (@(posedge clk) disable iff (rst)
    !(pipe_en && (a_from == A_BUS || c_from inside {C_BUS_RE, C_BUS_IM}) && bus_purpose != FOR_OPERAND));

  // Macro ports and strobes, qualified with pipe_en
  for (genvar macro = 0; macro < 5; macro++) begin : g_port
    assign rd_en[macro] = pipe_en & read_valid & (read_loc.macro == 3'(macro));
    assign rd_addr[macro] = read_loc.addr;
    assign wr_en[macro] = pipe_en & write_valid & (write_loc.macro == 3'(macro));
    assign wr_addr[macro] = write_loc.addr;
    assign wr_data[macro] = write_word;
  end

  assign coef_push = pipe_en & push;
  assign coef_index = push_index;
  assign coef_re = write_word[31:0];
  assign coef_im = write_word[63:32];
  assign solve_done = pipe_en & done;
  assign pivot_error = pipe_en & failed;
  assign error_column = failed_column;

endmodule
