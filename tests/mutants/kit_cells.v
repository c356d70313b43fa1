// ============================================================================
// kit_cells.v : kit cell behaviour for the formal mutant proofs
// ============================================================================

// Latch-based gate, so that the formal flow can turn it into an enable
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module sg13g2_and2_1 (
  input  A,
  input  B,
  output X
);

  assign X = A & B;

endmodule
