// Dahabeah-DPD shared definitions

package dpd_pkg;

  localparam int SAMPLES = 256;
  localparam int UNKNOWNS = 32;
  localparam int GRAM_MACROS = 5;
  localparam int RHS = 32;

  // Gram word location
  typedef struct packed {
    logic [2:0] macro;
    logic [6:0] addr;
  } gram_loc_t;

  // Offset of entry (s, r), s <= r, inside a diagonal block
  function automatic logic [3:0] diag_offset(input logic [1:0] s, input logic [1:0] r);
    logic [3:0] base;
    case (s)
      2'd0: base = 4'd0;
      2'd1: base = 4'd3;
      2'd2: base = 4'd5;
      default: base = 4'd6;
    endcase
    return base + 4'(r);
  endfunction

  // Number of the off-diagonal block (g, h), g < h
  function automatic logic [4:0] block_number(input logic [2:0] g, input logic [2:0] h);
    logic [4:0] first;
    case (g)
      3'd0: first = 5'd0;
      3'd1: first = 5'd7;
      3'd2: first = 5'd13;
      3'd3: first = 5'd18;
      3'd4: first = 5'd22;
      3'd5: first = 5'd25;
      default: first = 5'd27;
    endcase
    return first + 5'(h) - 5'(g) - 5'd1;
  endfunction

  // Macro and address of unordered entry {i, j}; j = 32 is the right-hand side
  function automatic gram_loc_t gram_addr(input logic [5:0] i, input logic [5:0] j);
    gram_loc_t loc;
    logic [4:0] lo;
    logic [5:0] hi;
    logic [4:0] block;
    logic [3:0] offset;
    if (i <= j) begin
      lo = i[4:0];
      hi = j;
    end else begin
      lo = j[4:0];
      hi = i;
    end
    if (hi[5]) begin
      loc.macro = 3'd4;
      loc.addr = 7'd20 + 7'(lo);
    end else if (lo[4:2] == hi[4:2]) begin
      offset = diag_offset(lo[1:0], hi[1:0]);
      if (lo[4:2] < 3'd6) begin
        loc.macro = 3'd3;
        loc.addr = 7'd64 + 7'(lo[4:2]) * 7'd10 + 7'(offset);
      end else begin
        loc.macro = 3'd4;
        loc.addr = 7'(lo[4:2] - 3'd6) * 7'd10 + 7'(offset);
      end
    end else begin
      block = block_number(lo[4:2], hi[4:2]);
      loc.macro = 3'(block[4:3]);
      loc.addr = {block[2:0], lo[1:0], hi[1:0]};
    end
    return loc;
  endfunction

endpackage
