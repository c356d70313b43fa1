# ============================================================================
# flow.mk : tool commands for synthesis, layout and equivalence
# ============================================================================

# Every run uses the same number of threads, so that results repeat.
THREADS := 6

# ============================================================================
# Synthesis
# ============================================================================

# $(call synthesize,TOP,OUT_DIR,SDC,RESETS,BLACKBOXES,SOURCES)
define synthesize
	mkdir -p $(2)
	THREADS=$(THREADS) gatesyn --run-record $(2)/synth.record.json tools/synth.tcl \
	  $(1) $(2) $(3) "$(4)" "$(5)" $(6) > $(2)/synth.log 2>&1 || (tail -20 $(2)/synth.log; false)
	grep -h "FLOW-040" $(2)/synth.log
endef

# ECO logic onto spare masters
# $(call synthesize_spares,TOP,OUT_FILE,PERIOD,RESETS,SOURCES)
define synthesize_spares
	mkdir -p $(dir $(2))
	THREADS=$(THREADS) gatesyn tools/synth_spares.tcl $(1) $(2) $(3) "$(4)" $(5) > $(basename $(2)).log 2>&1 \
	  || (tail -20 $(basename $(2)).log; false)
	grep -h "FLOW-040" $(basename $(2)).log
endef

# ============================================================================
# Layout
# ============================================================================

# $(call layout,LEVEL,SCRIPT,LOG)
define layout
	LEVEL=$(1) RESULTS=build/$(1) LANE_VIEWS=build/stawell_lane THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	  laypnr -exit $(2) > $(3) 2>&1 || (tail -20 $(3); false)
endef

# A stage whose results go to a folder of its own, as the hand-off views' do
# $(call layout_in,LEVEL,RESULTS,SCRIPT,LOG)
define layout_in
	LEVEL=$(1) RESULTS=$(2) LANE_VIEWS=build/stawell_lane THREADS=$(THREADS) LAYOUT_HOOKS=tools/layout_hooks.tcl \
	  laypnr -exit $(3) > $(4) 2>&1 || (tail -20 $(4); false)
endef

# ============================================================================
# Equivalence
# ============================================================================

# The checker refuses links and inputs in its working folder, so it runs in
# the real build folder with its inputs one folder below. The reference
# loses the scan outputs, and so does a copy of the netlist; scan_en is
# held at 0.
# $(call equivalence,TOP,WORK_DIR,NETLIST,SOURCES,BLACKBOXES,STAGES)
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	cp -r $(6) $(2)/in/stages
	gatesyn ref --top $(1) $(foreach lib,$(EQUIV_LIB) $(EQUIV_MACRO_LIBS),--lib $(lib)) \
	  $(foreach box,$(5),--blackbox $(box)) --remove-port scan_out \
	  -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; false)
	python3 tools/drop_port.py scan_out $(3) $(2)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIB) $(EQUIV_MACRO_LIBS),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [$(EQUIV_CLOCKS_$(1))]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" > $(2)/job.yaml
	cd "$$(realpath $(2))" && eqcheck --config job.yaml > run.log 2>&1 || (tail -20 run.log; false)
	tail -3 $(2)/run.log
endef

.PHONY: eqcheck
eqcheck: equivalence

EQUIV_LIB        := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_MACRO_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
space := $(subst ,, )

EQUIV_CLOCKS_stawell_lane := dsp_clk
EQUIV_CLOCKS_stawell      := dsp_clk, hclk
