# ============================================================================
# checks.mk : simulator runs of the project's own checks
# ============================================================================

# The Makefile sets CHECK_DIR, CHECK_THREADS, CHECK_SEED, LANE_FINAL,
# TOP_FINAL, WORKLOAD_LOG and CHECK_PERIOD (the dsp_clk period of the
# grade that the checks judge), and writes the files that these runs read.

CHECK_BENCH   := tb
CHECK_RTL     := rtl
CHECK_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SIM     := poppy sim --threads $(CHECK_THREADS) --cache $(CHECK_DIR)/cache \
                 --timescale 1ns/1ps -nospecify -v $(CHECK_CELLS)/sg13g2_udp.v \
                 -v $(CHECK_CELLS)/sg13g2_stdcell.v
CHECK_SRAMS   := $(CHECK_BENCH)/stawell_bench_pkg.sv $(CHECK_BENCH)/sram_model.sv \
                 $(CHECK_BENCH)/RM_IHPSG13_1P_512x32_c2_bm_bist.sv $(CHECK_BENCH)/RM_IHPSG13_1P_512x64_c2_bm_bist.sv
NETLIST_BENCH := $(CHECK_RTL)/pkg/stawell_pkg.sv $(TOP_FINAL) $(LANE_FINAL) $(CHECK_SRAMS) \
                 $(CHECK_BENCH)/stawell_model_pkg.sv $(CHECK_BENCH)/stawell_stimulus_pkg.sv $(CHECK_BENCH)/stawell_tb.sv

# A run passes when the simulator exits 0 and the log has the verdict.
# $(call check_sim,LOG,VERDICT,ARGUMENTS)
define check_sim
	@mkdir -p $(dir $(1))
	@$(CHECK_SIM) $(3) > $(1) 2>&1 || { tail -30 $(1); echo "$(1): FAIL"; exit 1; }
	@grep -q "^$(2) PASS" $(1) || { tail -20 $(1); echo "$(1): FAIL"; exit 1; }
	@grep -E "^$(2) PASS" $(1)
endef

.PHONY: sim-scan-lane sim-scan-top sim-mbist-netlist sim-power-cycle-netlist

# ============================================================================
# Scan shift
# ============================================================================

sim-scan-lane: $(CHECK_DIR)/scan/lane.f
	$(call check_sim,$(CHECK_DIR)/scan/lane.log,SCAN,--top lane_shift -Itests/scan \
	  tests/scan/lane_shift.sv $(LANE_FINAL) $(CHECK_SRAMS) -f $< +seed=$(CHECK_SEED))

sim-scan-top: $(CHECK_DIR)/scan/top.f
	$(call check_sim,$(CHECK_DIR)/scan/top.log,SCAN,--top top_shift -Itests/scan -I$(CHECK_DIR)/scan \
	  tests/scan/top_shift.sv $(TOP_FINAL) $(LANE_FINAL) $(CHECK_SRAMS) -f $< +seed=$(CHECK_SEED))

# ============================================================================
# Workload windows for the IR analysis
# ============================================================================

# The window is the one that the testbench printed in the top's sign-off
# run, which has the same seed.
$(CHECK_DIR)/power/%.vcd: $(TOP_FINAL) $(LANE_FINAL) tests/power/window_dump.sv
	@mkdir -p $(dir $@)
	@from=$$(awk '$$1 == "FIGURE" && $$2 == "power_$*_start_ns" {print $$3}' "$(WORKLOAD_LOG)"); \
	 to=$$(awk '$$1 == "FIGURE" && $$2 == "power_$*_end_ns" {print $$3}' "$(WORKLOAD_LOG)"); \
	 test -n "$$from" -a -n "$$to" || { echo "no $* window in $(WORKLOAD_LOG)"; exit 1; }; \
	 echo "window $*: $$from to $$to ns"; \
	 $(CHECK_SIM) --top stawell_tb --top window_dump -I$(CHECK_BENCH) $(NETLIST_BENCH) tests/power/window_dump.sv \
	   +test=workload +period_ns=$(CHECK_PERIOD) +window_from_ns=$$from +window_to_ns=$$to +window_vcd=$@.full \
	   > $(CHECK_DIR)/power/$*.log 2>&1 || { tail -20 $(CHECK_DIR)/power/$*.log; exit 1; }
	@grep -q "^BENCH PASS" $(CHECK_DIR)/power/$*.log || { tail -20 $(CHECK_DIR)/power/$*.log; exit 1; }
	@sed '/^\$$dumpoff/,$$d' $@.full > $@ && rm $@.full

# ============================================================================
# Testbench runs on the final netlists
# ============================================================================

# Memory BIST of all 19 macros, with the testbench's planted faults. The
# status words are also read here, since an unknown fail bit compares as
# neither equal nor unequal in the testbench.
sim-mbist-netlist:
	$(call check_sim,$(CHECK_DIR)/mbist/mbist.log,BENCH,--top stawell_tb -I$(CHECK_BENCH) $(NETLIST_BENCH) \
	  +test=mbist +period_ns=$(CHECK_PERIOD))
	@grep -E "MBIST_STATUS" $(CHECK_DIR)/mbist/mbist.log
	@grep -q "clean: MBIST_STATUS 00000001 " $(CHECK_DIR)/mbist/mbist.log \
	  && ! grep -E "MBIST_STATUS [0-9a-fA-F]*[xXzZ]" $(CHECK_DIR)/mbist/mbist.log \
	  || { echo "MBIST FAIL: status not clean"; exit 1; }
	@echo "MBIST PASS: every macro passed its March C- run"

# Lane power cycle with the lanes' outputs and state unknown while off
sim-power-cycle-netlist: $(CHECK_DIR)/power_cycle/lane_state.svh
	$(call check_sim,$(CHECK_DIR)/power_cycle/bench.log,BENCH,--top stawell_tb --top lane_supply_gates \
	  -I$(CHECK_BENCH) -I$(dir $<) $(NETLIST_BENCH) tests/power_netlist/lane_supply_gates.sv \
	  +test=power_cycle +period_ns=$(CHECK_PERIOD))
	@grep -E "^POWER|lane supply off|clamps watched" $(CHECK_DIR)/power_cycle/bench.log
	@grep -q "^POWER PASS" $(CHECK_DIR)/power_cycle/bench.log
