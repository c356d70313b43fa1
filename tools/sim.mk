# ============================================================================
# sim.mk : simulator runs of the testbench and the own tests
# ============================================================================

SIM_DIR     ?= build/bench
SIM_THREADS ?= 3
SIM_PERIOD  ?= 8.000

KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SIM_RTL and SIM_BENCH name another copy, such as the ECO's patched one.
SIM_RTL     ?= rtl
SIM_BENCH   ?= tb

RTL_FILES   = $(SIM_RTL)/pkg/stawell_pkg.sv \
              $(sort $(wildcard $(SIM_RTL)/common/*.sv)) \
              $(sort $(wildcard $(SIM_RTL)/lane/*.sv)) \
              $(sort $(wildcard $(SIM_RTL)/top/*.sv))

BENCH_FILES = $(SIM_BENCH)/stawell_bench_pkg.sv \
              $(SIM_BENCH)/sram_model.sv \
              $(SIM_BENCH)/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
              $(SIM_BENCH)/RM_IHPSG13_1P_512x32_c2_bm_bist.sv \
              $(SIM_BENCH)/stawell_model_pkg.sv \
              $(SIM_BENCH)/stawell_stimulus_pkg.sv \
              $(SIM_BENCH)/stawell_tb.sv

BENCH_RUNS  := workload ready_stall decision_reject order_drop deadlines dsp_reset ahb_reset \
               mbist lanes_off template levels floor ahb_reset_pipeline store_during_decision \
               expiry_saturated

RANDOM_SEEDS := 1 2 3

# Four-state runs with the kit's cell models; specify blocks are left out.
POPPY       = poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/cache \
              --timescale 1ns/1ps -nospecify -I$(SIM_BENCH)
POPPY_CELLS := -v $(KIT_VERILOG)/sg13g2_udp.v -v $(KIT_VERILOG)/sg13g2_stdcell.v

# A run passes when the simulator exits 0 and the bench's verdict is BENCH PASS.
# $(1) log name, $(2) options and files, $(3) plusargs
define bench_run
	@mkdir -p $(SIM_DIR)/logs
	@echo "run $(1)"
	@$(POPPY) --top stawell_tb $(2) $(RTL_FILES) $(BENCH_FILES) $(POPPY_CELLS) $(3) \
	    +period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$(1).log 2>&1 \
	    || { grep -i -E "BENCH|error" $(SIM_DIR)/logs/$(1).log | head -20; echo "$(1): FAIL"; exit 1; }
	@grep -q "^BENCH PASS" $(SIM_DIR)/logs/$(1).log \
	    || { grep "BENCH" $(SIM_DIR)/logs/$(1).log | head -20; echo "$(1): FAIL"; exit 1; }
	@echo "$(1): pass"
endef

.PHONY: sim-model sim-bench sim-xcheck sim-power-cycle sim-random-start sim-wrap sim-own

# ============================================================================
# Reference model alone
# ============================================================================

sim-model:
	@mkdir -p $(SIM_DIR)/logs
	@$(POPPY) --top model_check rtl/pkg/stawell_pkg.sv tb/stawell_model_pkg.sv \
	    tb/stawell_stimulus_pkg.sv tests/model/model_check.sv > $(SIM_DIR)/logs/model.log 2>&1 \
	    || { tail -20 $(SIM_DIR)/logs/model.log; exit 1; }
	@grep -q "^MODEL PASS" $(SIM_DIR)/logs/model.log \
	    || { grep "MODEL" $(SIM_DIR)/logs/model.log; exit 1; }
	@echo "model: pass"

# ============================================================================
# Testbench runs, four-state
# ============================================================================

sim-bench: $(addprefix sim-bench-,$(BENCH_RUNS))

sim-bench-%:
	$(call bench_run,bench_$*,,+test=$*)

# ============================================================================
# Own tests
# ============================================================================

# Control outputs known from reset on, in traffic
sim-xcheck:
	$(call bench_run,xcheck,tests/xcheck/control_ports.sv --top control_ports,+test=order_drop)

# Lane outputs unknown while the lane supply is off
sim-power-cycle:
	$(call bench_run,power_cycle,tests/power_cycle/lane_supply.sv --top lane_supply,+test=power_cycle)

# Resets at their minimum length from a random two-state start of the design
sim-random-start: $(foreach seed,$(RANDOM_SEEDS),sim-random-dsp-$(seed) sim-random-ahb-$(seed))

sim-random-dsp-%:
	$(call bench_run,random_dsp_$*,--two-state=random:$* --two-state-module stawell,+test=dsp_reset)

sim-random-ahb-%:
	$(call bench_run,random_ahb_$*,--two-state=random:$* --two-state-module stawell,+test=ahb_reset)

# Time-base wrap over 2^26 cycles, about ten minutes
sim-wrap:
	$(call bench_run,wrap,,+test=wrap +limit_ms=800)

sim-own: sim-model sim-xcheck sim-power-cycle sim-random-start sim-wrap

# ============================================================================
# Peak level logic alone
# ============================================================================

.PHONY: sim-level

sim-level:
	@mkdir -p $(SIM_DIR)/logs
	@$(POPPY) --top peak_level_tb rtl/top/peak_level.sv tests/level/peak_level_tb.sv > $(SIM_DIR)/logs/level.log 2>&1 \
	    || { grep -E "LEVEL|ERROR" $(SIM_DIR)/logs/level.log | head -20; echo "level: FAIL"; exit 1; }
	@grep -q "^LEVEL PASS" $(SIM_DIR)/logs/level.log \
	    || { grep "LEVEL" $(SIM_DIR)/logs/level.log; echo "level: FAIL"; exit 1; }
	@grep "^LEVEL PASS" $(SIM_DIR)/logs/level.log

# ============================================================================
# Upper range of the peak level, full-scale windows at the top
# ============================================================================

.PHONY: sim-level-range sim-level-range-mutant

LEVEL_RANGE_FILES := tb/stawell_bench_pkg.sv \
                     tb/sram_model.sv \
                     tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv \
                     tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv \
                     tb/stawell_model_pkg.sv \
                     tb/stawell_stimulus_pkg.sv \
                     tests/level_range/level_range_tb.sv

LEVEL_RANGE_PATCH   ?= upper_positions
LEVEL_RANGE_TIMEOUT ?= 300

# $(1) log name, $(2) RTL files
level_range_run = timeout $(LEVEL_RANGE_TIMEOUT) $(POPPY) --top level_range_tb $(2) $(LEVEL_RANGE_FILES) $(POPPY_CELLS) \
	+period_ns=$(SIM_PERIOD) > $(SIM_DIR)/logs/$(1).log 2>&1

sim-level-range:
	@mkdir -p $(SIM_DIR)/logs
	@$(call level_range_run,level_range,$(RTL_FILES)) \
	    || { grep -E "LEVEL RANGE|mismatch|rror" $(SIM_DIR)/logs/level_range.log | head -20; echo "level_range: FAIL"; exit 1; }
	@grep -q "^LEVEL RANGE PASS" $(SIM_DIR)/logs/level_range.log \
	    || { grep -E "LEVEL RANGE|mismatch" $(SIM_DIR)/logs/level_range.log | head -20; echo "level_range: FAIL"; exit 1; }
	@grep "^LEVEL RANGE PASS" $(SIM_DIR)/logs/level_range.log

# The bench must fail on the patched copy with an estimate mismatch; a
# compile error or time-out fails this target too.
sim-level-range-mutant: tests/level_range/$(LEVEL_RANGE_PATCH).patch
	@rm -rf $(SIM_DIR)/level_range_mutant && mkdir -p $(SIM_DIR)/level_range_mutant $(SIM_DIR)/logs
	@cp -r rtl $(SIM_DIR)/level_range_mutant/
	@patch -s -p1 -d $(SIM_DIR)/level_range_mutant < tests/level_range/$(LEVEL_RANGE_PATCH).patch
	@$(call level_range_run,level_range_mutant,$(addprefix $(SIM_DIR)/level_range_mutant/,$(RTL_FILES))); \
	    status=$$?; \
	    test $$status -ne 124 || { echo "level_range_mutant: timed out"; exit 1; }; \
	    grep -q "^LEVEL RANGE FAIL" $(SIM_DIR)/logs/level_range_mutant.log \
	      && grep -q "^mismatch: id" $(SIM_DIR)/logs/level_range_mutant.log \
	      && test $$status -ne 0 \
	      || { tail -5 $(SIM_DIR)/logs/level_range_mutant.log; echo "level_range_mutant: FAIL, the bench did not fail on $(LEVEL_RANGE_PATCH)"; exit 1; }
	@grep -m 1 "^mismatch: id" $(SIM_DIR)/logs/level_range_mutant.log | cut -c1-200
	@echo "level_range_mutant: pass, the bench fails on $(LEVEL_RANGE_PATCH)"

# ============================================================================
# Power and reset sequence delays at both speed grades
# ============================================================================

.PHONY: sim-power-sequence

SEQUENCE_PERIODS := 8.695 8.000
SEQUENCE_TIMEOUT ?= 1800
SEQUENCE_PROBE   ?= tests/power_cycle/sequence_probe.sv

# $(1) log name, $(2) dsp_clk period in ns, $(3) probe plusargs
define sequence_run
	@echo "run $(1)"
	@timeout $(SEQUENCE_TIMEOUT) $(POPPY) --top stawell_tb --top lane_supply --top sequence_probe \
	    $(RTL_FILES) $(BENCH_FILES) $(POPPY_CELLS) tests/power_cycle/lane_supply.sv \
	    $(SEQUENCE_PROBE) +test=power_cycle +period_ns=$(2) $(3) \
	    > $(SIM_DIR)/logs/$(1).log 2>&1 \
	    || { grep -i -E "BENCH|error|SEQUENCE" $(SIM_DIR)/logs/$(1).log | head -20; \
	         echo "$(1): FAIL"; exit 1; }
	@grep -q "^BENCH PASS" $(SIM_DIR)/logs/$(1).log \
	    || { grep "BENCH" $(SIM_DIR)/logs/$(1).log | head -20; echo "$(1): FAIL"; exit 1; }
	@grep -q "^INTERVAL" $(SIM_DIR)/logs/$(1).log \
	    || { echo "$(1): FAIL, the probe printed no interval"; exit 1; }
	@grep -E "^(SEQUENCE|INTERVAL)" $(SIM_DIR)/logs/$(1).log
	@echo "$(1): pass"

endef

# The second run at each period adds POWER writes directly behind a STATUS read.
sim-power-sequence:
	@mkdir -p $(SIM_DIR)/logs
	$(foreach period,$(SEQUENCE_PERIODS),$(call sequence_run,power_sequence_$(period),$(period),))
	$(foreach period,$(SEQUENCE_PERIODS),$(call sequence_run,power_sequence_back_to_back_$(period),$(period),+back_to_back))
