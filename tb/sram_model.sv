// ============================================================================
// sram_model.sv : behavioural single-port SRAM with BIST port
// ============================================================================

module sram_model #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             men,
  input  logic             wen,
  input  logic             ren,
  input  logic [8:0]       addr,
  input  logic [WIDTH-1:0] din,
  input  logic [WIDTH-1:0] bm,
  output logic [WIDTH-1:0] dout,
  input  logic             bist_clk,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [8:0]       bist_addr,
  input  logic [WIDTH-1:0] bist_din,
  input  logic [WIDTH-1:0] bist_bm
);

  import stawell_bench_pkg::*;

  logic [WIDTH-1:0] memory [512];
  logic [WIDTH-1:0] read_data;
  int               number;

  // Nonzero words are counted so that a bench can see the contents left by BIST.
  initial begin
    number = register_macro($sformatf("%m"), WIDTH);
    foreach (memory[i])
      if (memory[i] !== '0)
        macro_nonzero[number] = macro_nonzero[number] + 1;
  end

  // ==========================================================================
  // Port select
  // ==========================================================================

  // The BIST enable selects both the BIST pins and the BIST clock, as in the
  // kit's model.
  wire             port_clk  = bist_en ? bist_clk  : clk;
  wire             port_men  = bist_en ? bist_men  : men;
  wire             port_wen  = bist_en ? bist_wen  : wen;
  wire             port_ren  = bist_en ? bist_ren  : ren;
  wire [8:0]       port_addr = bist_en ? bist_addr : addr;
  wire [WIDTH-1:0] port_din  = bist_en ? bist_din  : din;
  wire [WIDTH-1:0] port_bm   = bist_en ? bist_bm   : bm;

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  function automatic logic [WIDTH-1:0] with_fault(logic [WIDTH-1:0] old_word, logic [WIDTH-1:0] value,
                                                  logic [8:0] where, bit writing);
    logic [WIDTH-1:0] result;
    int               position;
    result = value;
    foreach (planted[i]) begin
      if (planted[i].macro == number && planted[i].address == where) begin
        position = planted[i].bit_index % WIDTH;
        if (planted[i].kind == FAULT_STUCK)
          result[position] = planted[i].value;
        else if (planted[i].kind == FAULT_TRANSITION && writing && old_word[position] === planted[i].value)
          result[position] = planted[i].value;
        else if (planted[i].kind == FAULT_LATE && !writing && macro_bist_reads[number] > LATE_READS)
          result[position] = planted[i].value;
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Preload
  // ==========================================================================

  always @(preload_now) begin
    if (preload_image.exists(number)) begin
      foreach (memory[i]) begin
        if ((memory[i] !== '0) != (preload_image[number][i][WIDTH-1:0] !== '0))
          macro_nonzero[number] = macro_nonzero[number] + (preload_image[number][i][WIDTH-1:0] !== '0 ? 1 : -1);
        memory[i] = preload_image[number][i][WIDTH-1:0];
      end
    end
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  // A lane memory without supply holds unknown data.
  bit in_lane;
  int lane;
  int lane_macro;

  initial begin
    in_lane    = lane_member($sformatf("%m"));
    lane       = lane_index($sformatf("%m"));
    lane_macro = lane_memory($sformatf("%m"));
  end

  always @(posedge port_clk) begin
    logic [WIDTH-1:0] merged;
    if (lanes_unpowered && in_lane) begin
      foreach (memory[i])
        memory[i] <= 'x;
      read_data <= 'x;
    end else begin
      if (bist_en && port_men && (port_wen || port_ren))
        note_bist_access(number, $time, port_ren && !port_wen);
      if (!bist_en && port_men && lane >= 0 && lane_macro >= 0) begin
        if (port_ren)
          lane_reads[lane][lane_macro]++;
        if (port_wen)
          lane_writes[lane][lane_macro]++;
      end
      if (port_men && port_wen) begin
        merged = with_fault(memory[port_addr], (memory[port_addr] & ~port_bm) | (port_din & port_bm), port_addr, 1'b1);
        memory[port_addr] <= merged;
        if ((memory[port_addr] !== '0) != (merged !== '0))
          macro_nonzero[number] = macro_nonzero[number] + (merged !== '0 ? 1 : -1);
        if (port_ren)
          read_data <= merged;
      end else if (port_men && port_ren) begin
        read_data <= with_fault(memory[port_addr], memory[port_addr], port_addr, 1'b0);
        if (!bist_en)
          note_read(number, port_addr[8]);
      end
    end
  end

  assign dout = read_data;

endmodule
