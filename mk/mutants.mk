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
                                      rtl/top/lane_port.sv rtl/top/level_floor.sv tests/mutants/template_pass.sv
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
# its budget, so the same two levels are compared by SymbiYosys on a miter.
# The clock gates become enables, an asynchronous clear acts in the cycle
# that it asserts, and a register without a reset starts at any value in each
# design on its own. A harness holds the reset for two cycles and leaves it
# free afterwards, as the checker's jobs do, and asserts that the outputs
# agree from then on. Each passes only with exit 0.
MUTANT_FORMAL := march_engine_108 dispatcher_123_readout tpl_bcast_69_pass lane_control_101

MUTANT_FORMAL_OPEN :=

MUTANT_FORMAL_LEVEL_march_engine_108       := bist_held_reset
MUTANT_FORMAL_LEVEL_dispatcher_123_readout := pick_readout
MUTANT_FORMAL_LEVEL_tpl_bcast_69_pass      := template_pass
MUTANT_FORMAL_LEVEL_lane_control_101       := control_peak_held_reset

# PDR decides the first two on the outputs alone. The other two were left
# undecided by PDR after 45 minutes, and are proved by induction instead:
# every register but those listed as free becomes an output of the miter,
# so that both copies must hold the same state, and the harness asserts
# invariants over the listed golden signals, which the same run proves.
MUTANT_FORMAL_HARNESS_tpl_bcast_69_pass := template_pass_harness
MUTANT_FORMAL_ENGINE_tpl_bcast_69_pass  := smtbmc yices
MUTANT_FORMAL_FREE_tpl_bcast_69_pass    := u_bcast.cand_q
MUTANT_FORMAL_SHOWN_tpl_bcast_69_pass   := u_bcast.pending u_bcast.lead_count u_bcast.read_valid \
                                           u_bcast.read_delay u_bcast.word_index pass_lead u_seq.cmd_cand \
                                           u_seq.state u_seq.done_seen u_seq.cmd_start u_seq.cmd_op

MUTANT_FORMAL_HARNESS_lane_control_101 := control_peak_harness
MUTANT_FORMAL_ENGINE_lane_control_101  := smtbmc yices
MUTANT_FORMAL_FREE_lane_control_101    := u_control.cand u_peak.square_in_q u_peak.square_re_q \
                                          u_peak.square_im_q u_peak.magnitude_q u_peak.maximum_q u_peak.lag_q \
                                          u_peak.peak_sample_q
MUTANT_FORMAL_SHOWN_lane_control_101   := u_control.busy u_control.op u_control.stage u_control.count \
                                          u_control.record u_peak.input_valid u_peak.square_valid \
                                          u_peak.magnitude_valid u_peak.position u_peak.step u_peak.pk_valid \
                                          u_peak.pk_last

MUTANT_FORMAL_CELLS := tests/mutants/kit_cells.v tests/mutants/proof_harness.sv \
                       tests/mutants/template_pass_harness.sv tests/mutants/control_peak_harness.sv

mutant_formal_harness = $(or $(MUTANT_FORMAL_HARNESS_$(1)),proof_harness)
mutant_formal_engine  = $(or $(MUTANT_FORMAL_ENGINE_$(1)),abc pdr)

# $(call mutant_formal_expose,NAME)
mutant_formal_expose = $(if $(MUTANT_FORMAL_FREE_$(1)), \
  expose -dff golden/w:* $(foreach reg,$(MUTANT_FORMAL_FREE_$(1)),golden/w:$(reg) %d); \
  expose -dff mutant/w:* $(foreach reg,$(MUTANT_FORMAL_FREE_$(1)),mutant/w:$(reg) %d);)

# $(call mutant_formal_show,NAME)
mutant_formal_show = $(if $(MUTANT_FORMAL_FREE_$(1)), \
  expose $(foreach reg,$(MUTANT_FORMAL_FREE_$(1)),miter/w:gold.$(reg) miter/w:gate.$(reg)) \
  $(foreach signal,$(MUTANT_FORMAL_SHOWN_$(1)),miter/w:gold.$(signal));)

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
	  -p "read_rtlil golden.il; read_rtlil mutant.il; $(call mutant_formal_expose,$(1)) \
	  miter -equiv -flatten golden mutant miter; hierarchy -top miter; $(call mutant_formal_show,$(1)) \
	  write_rtlil miter.il" > /dev/null || { tail -5 $(MUTANT_DIR)/$(1)_formal/miter.log; exit 1; }
	@cp tests/mutants/$(call mutant_formal_harness,$(1)).sv $(MUTANT_DIR)/$(1)_formal/
	@printf '%s\n' "[options]" "mode prove" $(if $(MUTANT_FORMAL_FREE_$(1)),"depth 4") "" \
	  "[engines]" "$(call mutant_formal_engine,$(1))" "" "[script]" \
	  "read_rtlil miter.il" "read_verilog -sv -formal $(call mutant_formal_harness,$(1)).sv" \
	  "prep -top $(call mutant_formal_harness,$(1))" "flatten" "setundef -undriven -anyseq" "" \
	  "[files]" "miter.il" "$(call mutant_formal_harness,$(1)).sv" > $(MUTANT_DIR)/$(1)_formal/proof.sby
	@cd $(MUTANT_DIR)/$(1)_formal && start=$$$$(date +%s); \
	  sby -f proof.sby > run.log 2>&1; status=$$$$?; \
	  echo "$(1)_formal: exit $$$$status, expected 0, $$$$(($$$$(date +%s) - start)) s"; \
	  grep -h "DONE" run.log | sed 's/^.*DONE/  DONE/'; \
	  test $$$$status -eq 0
endef

$(foreach proof,$(MUTANT_FORMAL) $(MUTANT_FORMAL_OPEN),$(eval $(call mutant_formal,$(proof))))

# ============================================================================
# Level sources before an estimate write
# ============================================================================

# The level's sources reach the FIFO's status and level bits on two-cycle
# paths, which hold only if none of them changes at the edge before an
# estimate write. The proof reads the whole interpolator with its divider,
# CORDIC and level encoder, exposes the sources as outputs and runs
# level_sources_stable.sv on them. Traces are replayed on z3, because Yices
# can pass a false property on wide sums. The early write mutant must fail
# it with a counterexample (exit 2).
MUTANT_RTL_interpolator := $(MUTANT_PKG) rtl/common/clock_gate.sv rtl/top/divider.sv rtl/top/cordic.sv \
                           rtl/top/peak_level.sv rtl/top/interpolator.sv

LEVEL_SOURCES := lane metric_current \
                 $(foreach lane,0 1 2 3,g_lane[$(lane)].cand_reg \
                   $(foreach cand,0 1,g_lane[$(lane)].g_metric[$(cand)].metric_reg))

# The level sources proof and its early-write mutant back the two-cycle
# paths of release 2.1's level floor ECO, which a layout from the RTL does
# not use, so no group runs them.
MUTANT_FORMAL_PROPERTY :=

# $(call level_sources_proof,NAME,PATCH,EXPECT)
define level_sources_proof
.PHONY: mutant-proof-$(1)_formal
mutant-proof-$(1)_formal: tests/mutants/level_sources_stable.sv tests/mutants/kit_cells.v \
  $(if $(2),tests/mutants/$(2).patch)
	@rm -rf $(MUTANT_DIR)/$(1)_formal && mkdir -p $(MUTANT_DIR)/$(1)_formal/copy
	@cp -r rtl $(MUTANT_DIR)/$(1)_formal/copy/ && mkdir -p $(MUTANT_DIR)/$(1)_formal/copy/tests \
	  && cp -r tests/mutants $(MUTANT_DIR)/$(1)_formal/copy/tests/
	$(if $(2),@patch -s -p1 -d $(MUTANT_DIR)/$(1)_formal/copy < tests/mutants/$(2).patch)
	@cd $(MUTANT_DIR)/$(1)_formal/copy && yosys -q -l ../design.log \
	  -p "read_slang --top interpolator tests/mutants/kit_cells.v $(MUTANT_RTL_interpolator); \
	  hierarchy -top interpolator; proc; flatten; opt_expr -keepdc; opt_clean; opt_dff -keepdc; \
	  formalff -declockgate; opt_clean; expose $(foreach reg,$(LEVEL_SOURCES),w:$(reg)); \
	  write_rtlil ../design.il" > /dev/null || { tail -5 ../design.log; exit 1; }
	@cp tests/mutants/level_sources_stable.sv $(MUTANT_DIR)/$(1)_formal/
	@printf '%s\n' "[options]" "mode prove" "aigsmt z3" "timeout 300" "" "[engines]" "abc pdr" "" \
	  "[script]" "read_rtlil design.il" "read_verilog -sv -formal level_sources_stable.sv" \
	  "prep -top level_sources_stable" "flatten" "setundef -undriven -anyseq" "" \
	  "[files]" "design.il" "level_sources_stable.sv" > $(MUTANT_DIR)/$(1)_formal/proof.sby
	@cd $(MUTANT_DIR)/$(1)_formal && start=$$$$(date +%s); \
	  sby -f proof.sby > run.log 2>&1; status=$$$$?; \
	  echo "$(1)_formal: exit $$$$status, expected $(3), $$$$(($$$$(date +%s) - start)) s"; \
	  grep -h "DONE\|failed assertion" run.log | sed 's/^.*\(DONE\|failed assertion\)/  \1/'; \
	  test $$$$status -eq $(3)
endef

$(eval $(call level_sources_proof,level_sources,,0))
$(eval $(call level_sources_proof,interpolator_early_write,interpolator_early_write,2))

# ============================================================================
# All proofs
# ============================================================================

# The checker's proofs run one at a time on MUTANT_THREADS threads, beside
# the formal ones, which run side by side on one thread each. Every proof
# runs even when another fails. The open targets retry the checker's jobs
# that it left undecided, and any formal proof still undecided.
.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-formal mutant-proofs-formal-open

mutant-proofs:
	@$(MAKE) --no-print-directory -k -O -j 2 mutant-proofs-checker mutant-proofs-formal

mutant-proofs-open:
	@$(MAKE) --no-print-directory -k -O -j 2 mutant-proofs-checker-open mutant-proofs-formal-open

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
	$(call mutant_formal_run,mutant-proofs-formal,$(MUTANT_FORMAL) $(MUTANT_FORMAL_PROPERTY))

mutant-proofs-formal-open:
	$(if $(MUTANT_FORMAL_OPEN),$(call mutant_formal_run,mutant-proofs-formal-open,$(MUTANT_FORMAL_OPEN)),@echo "mutant-proofs-formal-open: none open")
