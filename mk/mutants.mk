# ============================================================================
# mutants.mk : proofs of the surviving mutants
# ============================================================================

MUTANT_DIR     ?= build/mutants
MUTANT_THREADS ?= 3

# ============================================================================
# Sources of each compared level
# ============================================================================

MUTANT_PKG := rtl/pkg/stawell_pkg.sv

MUTANT_RTL_divider      := rtl/top/divider.sv
MUTANT_RTL_capture      := $(MUTANT_PKG) rtl/common/clock_gate.sv rtl/top/capture.sv
MUTANT_RTL_tpl_bcast    := $(MUTANT_PKG) rtl/common/clock_gate.sv rtl/top/tpl_bcast.sv
MUTANT_RTL_dispatcher   := $(MUTANT_PKG) rtl/top/dispatcher.sv
MUTANT_RTL_lane_control := $(MUTANT_PKG) rtl/lane/lane_control.sv
MUTANT_RTL_lane_bist    := rtl/common/clock_gate.sv rtl/common/march_engine.sv rtl/lane/lane_bist.sv
MUTANT_RTL_stawell_lane := $(MUTANT_PKG) $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))

# Groups and held resets of tests/mutants
MUTANT_RTL_pick_readout            := $(MUTANT_PKG) rtl/common/clock_gate.sv rtl/top/dispatcher.sv \
                                      rtl/top/readout.sv tests/mutants/pick_readout.sv
MUTANT_RTL_template_pass           := $(MUTANT_PKG) rtl/common/clock_gate.sv rtl/top/batch_seq.sv \
                                      rtl/top/tpl_bcast.sv rtl/top/dsp_regs.sv rtl/top/iso_clamp.sv \
                                      rtl/top/lane_port.sv tests/mutants/template_pass.sv
MUTANT_RTL_bist_held_reset         := $(MUTANT_RTL_lane_bist) tests/mutants/reset_hold.sv \
                                      tests/mutants/bist_held_reset.sv
MUTANT_RTL_peak_held_reset         := rtl/common/clock_gate.sv rtl/lane/peak_tracker.sv \
                                      tests/mutants/reset_hold.sv tests/mutants/peak_held_reset.sv
MUTANT_RTL_control_peak_held_reset := $(MUTANT_PKG) rtl/common/clock_gate.sv rtl/lane/lane_control.sv \
                                      rtl/lane/peak_tracker.sv tests/mutants/reset_hold.sv \
                                      tests/mutants/control_peak_held_reset.sv

# A proof takes the patch of its own name unless MUTANT_PATCH_NAME names
# another
mutant_patch = $(or $(MUTANT_PATCH_$(1)),$(1))

MUTANT_PATCH_dispatcher_123_readout := dispatcher_123
MUTANT_PATCH_tpl_bcast_69_pass      := tpl_bcast_69

# ============================================================================
# Proofs by SymbiYosys
# ============================================================================

# The equivalence checker found no relation for these comparisons within
# its budget, so the same two levels are compared by SymbiYosys's PDR engine
# on a miter. The clock gates become enables, an asynchronous clear acts in
# the cycle that it asserts, and a register without a reset starts at any
# value in each design on its own. tests/mutants/proof_harness.sv holds the
# reset for two cycles and leaves it free afterwards, as the checker's jobs
# do. Each passes only with exit 0.
MUTANT_FORMAL := march_engine_108 dispatcher_123_readout

# Left undecided by PDR after 900 s
MUTANT_FORMAL_OPEN := tpl_bcast_69_pass

MUTANT_FORMAL_LEVEL_march_engine_108       := bist_held_reset
MUTANT_FORMAL_LEVEL_dispatcher_123_readout := pick_readout
MUTANT_FORMAL_LEVEL_tpl_bcast_69_pass      := template_pass

MUTANT_FORMAL_CELLS := tests/mutants/kit_cells.v tests/mutants/proof_harness.sv

# $(call mutant_formal_read,LEVEL,NAME,OUT)
mutant_formal_read = read_slang --top $(1) tests/mutants/kit_cells.v $(MUTANT_RTL_$(1)); \
  hierarchy -top $(1); proc; flatten; opt_expr -keepdc; opt_clean; opt_dff -keepdc; \
  formalff -declockgate; opt_clean; rename $(1) $(2); write_rtlil $(3)

# $(call mutant_formal,NAME)
define mutant_formal
.PHONY: mutant-proof-$(1)_formal
mutant-proof-$(1)_formal: tests/mutants/$(call mutant_patch,$(1)).patch $(MUTANT_FORMAL_CELLS)
	@rm -rf $(MUTANT_DIR)/$(1)_formal && mkdir -p $(MUTANT_DIR)/$(1)_formal/copy
	@cp -r rtl $(MUTANT_DIR)/$(1)_formal/copy/ && mkdir -p $(MUTANT_DIR)/$(1)_formal/copy/tests \
	  && cp -r tests/mutants $(MUTANT_DIR)/$(1)_formal/copy/tests/
	@patch -s -p1 -d $(MUTANT_DIR)/$(1)_formal/copy < tests/mutants/$(call mutant_patch,$(1)).patch
	@yosys -q -l $(MUTANT_DIR)/$(1)_formal/golden.log \
	  -p "$(call mutant_formal_read,$(MUTANT_FORMAL_LEVEL_$(1)),golden,$(MUTANT_DIR)/$(1)_formal/golden.il)" > /dev/null \
	  || { tail -5 $(MUTANT_DIR)/$(1)_formal/golden.log; exit 1; }
	@cd $(MUTANT_DIR)/$(1)_formal/copy && yosys -q -l ../mutant.log \
	  -p "$(call mutant_formal_read,$(MUTANT_FORMAL_LEVEL_$(1)),mutant,../mutant.il)" > /dev/null \
	  || { tail -5 ../mutant.log; exit 1; }
	@cd $(MUTANT_DIR)/$(1)_formal && yosys -q -l miter.log \
	  -p "read_rtlil golden.il; read_rtlil mutant.il; miter -equiv -flatten golden mutant miter; \
	  hierarchy -top miter; write_rtlil miter.il" > /dev/null
	@cp tests/mutants/proof_harness.sv $(MUTANT_DIR)/$(1)_formal/
	@printf '%s\n' "[options]" "mode prove" "" "[engines]" "abc pdr" "" "[script]" \
	  "read_rtlil miter.il" "read_verilog -sv -formal proof_harness.sv" "prep -top proof_harness" \
	  "flatten" "setundef -undriven -anyseq" "" "[files]" "miter.il" "proof_harness.sv" \
	  > $(MUTANT_DIR)/$(1)_formal/proof.sby
	@cd $(MUTANT_DIR)/$(1)_formal && start=$$$$(date +%s); \
	  sby -f proof.sby > run.log 2>&1; status=$$$$?; \
	  echo "$(1)_formal: exit $$$$status, expected 0, $$$$(($$$$(date +%s) - start)) s"; \
	  grep -h "DONE" run.log | sed 's/^.*DONE/  DONE/'; \
	  test $$$$status -eq 0
endef

$(foreach proof,$(MUTANT_FORMAL) $(MUTANT_FORMAL_OPEN),$(eval $(call mutant_formal,$(proof))))

# ============================================================================
# All proofs
# ============================================================================

# The checker's proofs run one at a time on MUTANT_THREADS threads, and the
# formal ones side by side on one thread each. Every proof runs even when
# an earlier one fails.
.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-formal mutant-proofs-formal-open

mutant-proofs:
	@status=0; \
	$(MAKE) --no-print-directory mutant-proofs-checker || status=1; \
	$(MAKE) --no-print-directory mutant-proofs-formal || status=1; \
	test $$status -eq 0

mutant-proofs-open:
	@status=0; \
	$(MAKE) --no-print-directory mutant-proofs-checker-open || status=1; \
	$(MAKE) --no-print-directory mutant-proofs-formal-open || status=1; \
	test $$status -eq 0

# $(call mutant_formal_run,TARGET,PROOFS)
define mutant_formal_run
	@mkdir -p $(MUTANT_DIR)
	@$(MAKE) --no-print-directory -k -O -j $(MUTANT_THREADS) $(foreach proof,$(2),mutant-proof-$(proof)_formal) \
	  2> $(MUTANT_DIR)/$(1).err; status=$$?; cat $(MUTANT_DIR)/$(1).err >&2; \
	  failed=$$(grep -c 'mutant-proof-.*_formal.* Error' $(MUTANT_DIR)/$(1).err); \
	  test $$status -eq 0 || test $$failed -gt 0 || failed=$(words $(2)); \
	  echo "$(1): $$(($(words $(2)) - failed)) of $(words $(2)) as expected"; \
	  test $$status -eq 0
endef

mutant-proofs-formal:
	$(call mutant_formal_run,mutant-proofs-formal,$(MUTANT_FORMAL))

mutant-proofs-formal-open:
	$(call mutant_formal_run,mutant-proofs-formal-open,$(MUTANT_FORMAL_OPEN))
