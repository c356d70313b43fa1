// ============================================================================
// level_floor.sv : level floor register and weak estimate status
// ============================================================================

module level_floor
  import stawell_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [5:0]  req_wdata,
  input  logic        rsp_error_next,
  input  logic [5:0]  rsp_rdata_next,
  output logic        rsp_error_floor,
  output logic [5:0]  rsp_rdata_floor,

  input  logic [1:0]  write_status,
  input  logic [5:0]  write_level,
  output logic [1:0]  write_status_floor
);

  // ==========================================================================
  // Floor register
  // ==========================================================================

  logic       select;
  logic       write;
  logic       read;
  logic [5:0] floor;

  assign select = (req_addr == REG_LEVEL_FLOOR);
  assign write  = req_valid & req_write & select;
  assign read   = req_valid & ~req_write & select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      floor <= 6'd0;
    end else if (write) begin
      floor <= req_wdata;
    end
  end

  // ==========================================================================
  // Response override
  // ==========================================================================

  // The register block answers this offset with data 0, so a read takes
  // the floor in place of its data, one multiplexer a bit. The error is
  // cleared here as well, so that the answer does not rest on the
  // register block's own decode of this offset.
  assign rsp_rdata_floor = read ? floor : rsp_rdata_next;
  assign rsp_error_floor = rsp_error_next & ~(req_valid & select);

  // ==========================================================================
  // Weak estimates
  // ==========================================================================

  logic weak_estimate;

  assign weak_estimate      = (write_status == ST_ESTIMATE) & (write_level < floor);
  assign write_status_floor = weak_estimate ? ST_WEAK : write_status;

endmodule
