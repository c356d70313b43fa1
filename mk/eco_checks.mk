# ============================================================================
# eco_checks.mk : own checks on the peak level ECO top
# ============================================================================

ECO_CHECK_TOP ?= $(ECO)
ECO_CHECK_DIR ?= build/checks/eco
ECO_FINAL     ?= $(ECO_SIGNOFF)/layout/final.v

# The ECO top's sign-off folder, GDS and database, with the lane's own
# sign-off folder. Runs of the testbench take the patched copy, since the
# frozen testbench fails on a nonzero level.
ECO_CHECK_VARS = ECO_CHECKS=1 CHECK_DIR=$(ECO_CHECK_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_FINAL=$(ECO_FINAL) \
                 CHECK_BENCH=$(ECO_SRC)/tb CHECK_RTL=$(ECO_SRC)/rtl ANTENNA_GDS_stawell=$(ECO_CHECK_TOP)/final.gds \
                 UPF_DB=$(ECO_CHECK_TOP)/9_eco.odb UPF_REGISTERS=$(ECO_CHECK_TOP)/registers.tsv

# TOP stays the base top's folder, because the scan check compares the
# traced chains with the lengths that the stitching logged in release 1.2's
# placement. The ECO adds no flop and keeps those chains.
ECO_NETLIST_CHECKS := check-scan check-template check-isolation check-upf check-ir check-flat check-clock \
                      check-power-cycle check-mbist check-antenna

.PHONY: checks-eco checks-eco-netlist check-equivalence-eco

checks-eco: checks-eco-netlist check-equivalence-eco

checks-eco-netlist: eco-src
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_NETLIST_CHECKS)

# The final netlist against the patched RTL, with the ECO's synthesis
# stages as hints and the lanes as black boxes. The lane's netlist is the
# base's, which the base's own check proves.
check-equivalence-eco: $(ECO_FINAL) eco-src
	$(call equivalence,stawell,$(ECO_CHECK_DIR)/equivalence/stawell,$(ECO_FINAL),$(ECO_TOP_RTL),stawell_lane,$(ECO_CHECK_TOP)/stages)

# ============================================================================
# IR windows of the ECO top
# ============================================================================

# The Makefile's window takes each level's sign-off folder by the level's
# name, and its taps from that level's configuration. In the ECO's checks
# the top's folder is stawell-eco and its taps are those of stawell_eco, so
# the window is defined again around the sign-off folder variables.
ifdef ECO_CHECKS

IR_SIGNOFF_stawell      = $(TOP_SIGNOFF)
IR_SIGNOFF_stawell_lane = $(LANE_SIGNOFF)

define ir_window
	@mkdir -p $(4)
	LEVEL=$(1) LANE_VIEWS=$(LANE) WINDOW_DEF=$(IR_SIGNOFF_$(1))/layout/final.def \
	  WINDOW_SPEF=$(IR_SIGNOFF_$(1))/parasitics/typ_1p20V_25C.spef WINDOW_VCD=$(3) WINDOW_SCOPE=$(2) \
	  WINDOW_SOURCES=$(CHECK_DIR)/power/$(1)_taps.tcl WINDOW_OUT=$(4) WINDOW_BLOCKS="$(5)" \
	  openroad -no_init -threads 1 -exit scripts/ir_window.tcl > $(4)/run.log 2>&1 \
	  || { tail -20 $(4)/run.log; exit 1; }
	@grep -E "^power:" $(4)/run.log
endef

$(CHECK_DIR)/power/stawell_taps.tcl: signoff/stawell_eco.toml scripts/power_taps.py
	@mkdir -p $(dir $@)
	python3 scripts/power_taps.py $< $@

endif
