// ============================================================================
// stawell_bench_pkg.sv : memory fault and BIST trace for SRAM models
// ============================================================================

package stawell_bench_pkg;

  // ==========================================================================
  // Planted faults
  // ==========================================================================

  // Each fault is one cell of the macro with that registration number. A
  // stuck cell always holds its value. A transition cell keeps its value when
  // a write would move it away, so it fails only once it holds that value. A
  // late cell reads stuck only after the macro's first LATE_READS BIST reads,
  // so that only the last March element finds it.
  typedef enum int {
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_LATE
  } fault_kind_t;

  localparam int LATE_READS = 4 * 512;

  typedef struct {
    int          macro;
    int unsigned address;
    int unsigned bit_index;
    bit          value;
    fault_kind_t kind;
  } planted_fault_t;

  planted_fault_t planted [$];

  function automatic void plant(int macro, int unsigned address, int unsigned bit_index, bit value,
                                fault_kind_t kind = FAULT_STUCK);
    planted_fault_t fault;
    fault.macro     = macro;
    fault.address   = address;
    fault.bit_index = bit_index;
    fault.value     = value;
    fault.kind      = kind;
    planted.push_back(fault);
  endfunction

  function automatic void clear_faults();
    planted.delete();
  endfunction

  // While lanes_unpowered is set, the memories of the lanes lose their contents.
  bit          lanes_unpowered = 1'b0;

  // ==========================================================================
  // Registry of memory models
  // ==========================================================================

  string       macro_path   [$];
  int          macro_width  [$];
  int          macro_nonzero [$];
  int          macro_halves [$];
  longint      macro_bist_first [$];
  longint      macro_bist_reads [$];
  longint      bist_clock_count = 0;

  function automatic int register_macro(string path, int width);
    macro_path.push_back(path);
    macro_width.push_back(width);
    macro_nonzero.push_back(0);
    macro_halves.push_back(0);
    macro_bist_first.push_back(-1);
    macro_bist_reads.push_back(0);
    return macro_path.size() - 1;
  endfunction

  // Each BIST-port access marks the order in which the engines reach the macros.
  function automatic void note_bist_access(int number, longint stamp, bit is_read);
    if (macro_bist_first[number] < 0)
      macro_bist_first[number] = stamp;
    if (is_read)
      macro_bist_reads[number] = macro_bist_reads[number] + 1;
  endfunction

  function automatic void clear_bist_trace();
    foreach (macro_bist_first[number]) begin
      macro_bist_first[number] = -1;
      macro_bist_reads[number] = 0;
    end
  endfunction

  // Functional reads by address half: bit 0 for 0 to 255, bit 1 for 256 to 511
  function automatic void note_read(int number, bit upper);
    macro_halves[number] = macro_halves[number] | (upper ? 2 : 1);
  endfunction

  function automatic void clear_halves();
    foreach (macro_halves[number])
      macro_halves[number] = 0;
  endfunction

  function automatic bit path_has(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit lane_member(string path);
    return path_has(path, "u_lane");
  endfunction

  // Template memory c is the instance u_tpl<c>.
  function automatic int template_candidate(string path);
    if (path_has(path, "u_tpl0"))
      return 0;
    if (path_has(path, "u_tpl1"))
      return 1;
    if (path_has(path, "u_tpl2"))
      return 2;
    return -1;
  endfunction

  // ==========================================================================
  // Functional accesses of the lane memories
  // ==========================================================================

  // Counted per lane and memory (0 held spectrum, 1 work buffer 0, 2 work
  // buffer 1) at the functional pins, BIST port excluded.
  int lane_reads  [4][3];
  int lane_writes [4][3];

  function automatic int lane_index(string path);
    for (int lane = 0; lane < 4; lane++)
      if (path_has(path, $sformatf("u_lane%0d.", lane)))
        return lane;
    return -1;
  endfunction

  function automatic int lane_memory(string path);
    if (path_has(path, "u_held."))
      return 0;
    if (path_has(path, "u_work0."))
      return 1;
    if (path_has(path, "u_work1."))
      return 2;
    return -1;
  endfunction

  function automatic void clear_lane_accesses();
    foreach (lane_reads[lane, memory]) begin
      lane_reads[lane][memory]  = 0;
      lane_writes[lane][memory] = 0;
    end
  endfunction

  // ==========================================================================
  // Preloaded contents
  // ==========================================================================

  // preload_now copies each listed image into its macro at once.
  typedef logic [63:0] memory_image_t [512];

  memory_image_t preload_image [int];
  event          preload_now;

endpackage
