// ============================================================================
// reset_hold.sv : lane reset hold for the mutant proofs
// ============================================================================

// The lane's rst_n asserts at any time and is released synchronously by the
// top, never sooner than 16 edges of dsp_clk after it asserted. The pin reset
// lasts at least 160 ns (interface specification, section 3), which is 18
// edges at 115 MHz, and in functional use the synchronizer and the lane port
// register add three more. A LANE_RESET pulse needs two POWER writes, whose
// requests reach dsp_clk a full request and acknowledge handshake apart:
// five hclk and four dsp_clk periods at least (135 ns), or 16 edges. The
// proofs assume only HOLD_EDGES.
module reset_hold #(
  parameter int HOLD_EDGES = 4
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst_n_out
);

  logic [HOLD_EDGES-1:0] held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= HOLD_EDGES'({held, 1'b1});
    end
  end

  assign rst_n_out = held[HOLD_EDGES-1];

endmodule
