// ============================================================================
// peak_level.sv : logarithmic level of the best candidate's metric
// ============================================================================

module peak_level (
  input  logic [32:0] metric,
  output logic [5:0]  level
);

  // Leading one and the bit below it
  logic [5:0] position;
  logic       below;

  always_comb begin
    position = 6'd0;
    below    = 1'b0;
    for (int i = 1; i < 33; i++) begin
      if (metric[i]) begin
        position = 6'(i);
        below    = metric[i-1];
      end
    end
  end

  // Two steps a doubling, 0 below 2, 63 from 2^32 up
  always_comb begin
    if (position == 6'd0) begin
      level = 6'd0;
    end else if (position == 6'd32) begin
      level = 6'd63;
    end else begin
      level = {position[4:0], below};
    end
  end

endmodule
