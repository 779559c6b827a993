// Quarter-rate band separation

module band_split (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [31:0] in_data,
  output logic        out_valid,
  output logic        out_keep,
  output logic [15:0] band1_i,
  output logic [15:0] band1_q,
  output logic [15:0] band2_i,
  output logic [15:0] band2_q
);

  // Negate with saturation of -32768
  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return 16'(-value);
  endfunction

  logic [1:0]  phase;
  logic [15:0] in_i;
  logic [15:0] in_q;
  logic [15:0] neg_i;
  logic [15:0] neg_q;

  assign in_i = in_data[15:0];
  assign in_q = in_data[31:16];
  assign neg_i = negate(in_i);
  assign neg_q = negate(in_q);

  // Count accepted samples modulo 4
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
    end else if (in_valid) begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_keep <= 1'b0;
    end else begin
      out_valid <= in_valid;
      out_keep <= in_valid & ~phase[0];
    end
  end

  // Mix band 1 by 1, -j, -1, j and band 2 by 1, j, -1, -j
  always_ff @(posedge clk) begin
    case (phase)
      2'd0: begin
        band1_i <= in_i;
        band1_q <= in_q;
        band2_i <= in_i;
        band2_q <= in_q;
      end
      2'd1: begin
        band1_i <= in_q;
        band1_q <= neg_i;
        band2_i <= neg_q;
        band2_q <= in_i;
      end
      2'd2: begin
        band1_i <= neg_i;
        band1_q <= neg_q;
        band2_i <= neg_i;
        band2_q <= neg_q;
      end
      default: begin
        band1_i <= neg_q;
        band1_q <= in_i;
        band2_i <= in_q;
        band2_q <= neg_i;
      end
    endcase
  end

endmodule
