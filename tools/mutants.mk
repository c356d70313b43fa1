# ============================================================================
# mutants.mk : equivalence proofs of the surviving mutants
# ============================================================================

MUTANT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
               $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# ============================================================================
# Proofs and their expected verdicts
# ============================================================================

# Each proof applies tests/mutants/NAME.patch to a copy of rtl/ and compares
# the level named in tools/mutants/NAME.yaml with the unchanged RTL. The
# checker exits 0 for equivalent and 1 for not equivalent, and a proof
# passes only with the exit listed here.
MUTANT_PROOFS := tpl_bcast_69 capture_212 lane_control_76 divider_35 dispatcher_123 \
                 march_engine_90 sram_512x32_25 lane_control_97 peak_tracker_41

MUTANT_EXPECT_tpl_bcast_69    := 1
MUTANT_EXPECT_capture_212     := 0
MUTANT_EXPECT_lane_control_76 := 0
MUTANT_EXPECT_divider_35      := 0
MUTANT_EXPECT_dispatcher_123  := 1
MUTANT_EXPECT_march_engine_90 := 0
MUTANT_EXPECT_sram_512x32_25  := 1
MUTANT_EXPECT_lane_control_97 := 1
MUTANT_EXPECT_peak_tracker_41 := 0

# Proofs that the checker has not decided within the budget of their job.
# Each is expected to end equivalent, so mutant-proofs-checker-open fails
# until all are. SymbiYosys proves all four instead (mk/mutants.mk).
MUTANT_OPEN := march_engine_108 lane_control_101 dispatcher_123_readout tpl_bcast_69_pass

$(foreach proof,$(MUTANT_OPEN),$(eval MUTANT_EXPECT_$(proof) := 0))

# The lanes stay black boxes at the top, compared at their pins
MUTANT_BOXES_stawell := stawell_lane

# ============================================================================
# One proof
# ============================================================================

# The reference of the unchanged RTL stays at word level. The mutant's
# reference is lowered to gates, because the checker reads no word cells in
# the candidate; its unknown constants become 0, which only makes the
# comparison stricter.
# $(call mutant_proof,NAME)
define mutant_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1): tests/mutants/$(call mutant_patch,$(1)).patch tools/mutants/$(1).yaml
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/copy
	@cp -r rtl $(MUTANT_DIR)/$(1)/copy/ && mkdir -p $(MUTANT_DIR)/$(1)/copy/tests \
	  && cp -r tests/mutants $(MUTANT_DIR)/$(1)/copy/tests/
	@patch -s -p1 -d $(MUTANT_DIR)/$(1)/copy < tests/mutants/$(call mutant_patch,$(1)).patch
	@gatesyn ref --top $(call mutant_level,$(1)) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	  $(foreach box,$(MUTANT_BOXES_$(call mutant_level,$(1))),--blackbox $(box)) \
	  -o $(MUTANT_DIR)/$(1)/in/golden.v $(MUTANT_RTL_$(call mutant_level,$(1))) > $(MUTANT_DIR)/$(1)/golden.log 2>&1 \
	  || { tail -5 $(MUTANT_DIR)/$(1)/golden.log; exit 1; }
	@cd $(MUTANT_DIR)/$(1)/copy && gatesyn ref --top $(call mutant_level,$(1)) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
	  $(foreach box,$(MUTANT_BOXES_$(call mutant_level,$(1))),--blackbox $(box)) \
	  -o ../in/mutant_words.v $(MUTANT_RTL_$(call mutant_level,$(1))) > ../mutant.log 2>&1 \
	  || { tail -5 ../mutant.log; exit 1; }
	@yosys -q -l $(MUTANT_DIR)/$(1)/lower.log -p "$(foreach lib,$(MUTANT_LIBS),read_liberty -lib $(lib);) \
	  read_verilog -lib $(MUTANT_DIR)/$(1)/in/mutant_words.v.boxes; \
	  read_verilog -icells $(MUTANT_DIR)/$(1)/in/mutant_words.v; hierarchy -top $(call mutant_level,$(1)); \
	  opt_expr -mux_undef; techmap; opt_expr -mux_undef; setundef -zero; opt_clean; \
	  write_verilog -noattr -noexpr $(MUTANT_DIR)/$(1)/in/mutant.v" > /dev/null
	@{ cat tools/mutants/$(1).yaml; printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/golden.v', 'in/golden.v.boxes']" \
	  "  - ['in/mutant.v', 'in/mutant_words.v.boxes']" \
	  "liberty_files: [$(subst $(mutant_space),$(mutant_comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))]" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "fine_cells: both" \
	  "threads: $(MUTANT_THREADS)" \
	  "report_json: 'report.json'" \
	  "log_file: 'eqcheck.log'" \
	  "trace_vcd: 'difference.vcd'"; } > $(MUTANT_DIR)/$(1)/job.yaml
	@cd "$$$$(realpath $(MUTANT_DIR)/$(1))" && start=$$$$(date +%s); \
	  eqcheck --config job.yaml > run.log 2>&1; status=$$$$?; \
	  echo "$(1): exit $$$$status, expected $(MUTANT_EXPECT_$(1)), $$$$(($$$$(date +%s) - start)) s"; \
	  grep -h "Verdict" run.log | sed 's/^.*Verdict: /  /' | cut -c1-160; \
	  test $$$$status -eq $(MUTANT_EXPECT_$(1))
endef

mutant_comma := ,
mutant_space := $(subst ,, )

# The compared level is the top module that the job names
mutant_level = $(shell sed -n "s/^verilog_design1_top: *'\(.*\)'/\1/p" tools/mutants/$(1).yaml)

$(foreach proof,$(MUTANT_PROOFS) $(MUTANT_OPEN),$(eval $(call mutant_proof,$(proof))))

# Every proof runs even when an earlier one fails, and the last line counts
# them.
# $(call mutant_run,TARGET,PROOFS)
define mutant_run
	@failed=0; \
	for proof in $(2); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) mutant-proof-$$proof \
	    || failed=$$((failed + 1)); \
	done; \
	echo "$(1): $$(($(words $(2)) - failed)) of $(words $(2)) as expected"; \
	test $$failed -eq 0
endef

.PHONY: mutant-proofs-checker mutant-proofs-checker-open
mutant-proofs-checker:
	$(call mutant_run,mutant-proofs-checker,$(MUTANT_PROOFS))

mutant-proofs-checker-open:
	$(call mutant_run,mutant-proofs-checker-open,$(MUTANT_OPEN))
