// Kit cell models for the check simulations

// Integrated clock gate: the enable latch is open while CLK is low
module icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// Flip-flop with asynchronous set and reset, clear winning
// QN takes the inverse of D. RESETN low presets QN to 1 and SETN low clears it to 0.
module dffasrhqn_model (
  input      CLK,
  input      D,
  input      RESETN,
  input      SETN,
  output reg QN
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= !D;
    end
  end

endmodule
