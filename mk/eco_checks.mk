# ============================================================================
# eco_checks.mk : own checks on the level floor ECO top
# ============================================================================

ECO_SIGNOFF     ?= build/signoff/stawell_eco_125
ECO_SIGNOFF_115 ?= build/signoff/stawell_eco
ECO_CHECK_DIR   ?= build/checks/eco
ECO_FINAL       ?= $(ECO_SIGNOFF)/layout/final.v

# The ECO top's sign-off folders, GDS, database, views and spare record,
# with the lane's own sign-off folder. Runs of the testbench take the
# patched copy, since the frozen testbench answers ERROR at 0x0138 and
# rejects status 3. TOP stays the base top's folder, because the scan check
# compares the traced chains with the lengths that the stitching logged,
# and the ECO keeps those chains.
ECO_CHECK_VARS = CHECK_DIR=$(ECO_CHECK_DIR) TOP_SIGNOFF=$(ECO_SIGNOFF) TOP_SIGNOFF_115=$(ECO_SIGNOFF_115) \
                 TOP_FINAL=$(ECO_FINAL) EXTRA_SDC=constraints/level_floor_eco.sdc \
                 CHECK_BENCH=$(ECO_SRC)/tb CHECK_RTL=$(ECO_SRC)/rtl ANTENNA_GDS_stawell=$(ECO)/final.gds \
                 UPF_DB=$(ECO)/9_eco.odb UPF_REGISTERS=$(ECO)/registers.tsv \
                 PINS_LEF=$(ECO)/views/stawell.lef \
                 SPARES_TOP_DEF=$(ECO)/final.def SPARES_TOP_USED=$(ECO)/spares_used.txt \
                 SPARES_TOP_BASE=$(TOP)/final.def SPARES_USED=$(ECO)/spares_used.txt

ECO_NETLIST_CHECKS := check-scan check-template check-isolation check-upf check-ir check-flat check-clock \
                      check-power-cycle check-mbist check-antenna check-pins check-sram check-spares-top

.PHONY: checks-eco checks-eco-netlist check-equivalence-eco path-classes-eco

checks-eco: checks-eco-netlist check-equivalence-eco check-metal-only path-classes-eco

checks-eco-netlist: eco-src
	@$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) $(ECO_NETLIST_CHECKS)

# The final netlist against the patched RTL, with the patched synthesis'
# stages as hints and the lanes as black boxes. The lane's netlist is the
# base's, which the base's own check proves.
ECO_STAGES ?= $(ECO)/stages

check-equivalence-eco: $(ECO_FINAL) eco-src
	$(call equivalence,stawell,$(ECO_CHECK_DIR)/equivalence/stawell,$(ECO_FINAL),$(ECO_TOP_RTL),stawell_lane,$(ECO_STAGES))
	$(call unobservable_spares,$(ECO_FINAL),$(ECO_CHECK_DIR)/equivalence/stawell)

# The routed path classes of the ECO top, level to FIFO among them, with
# the ECO's two-cycle exception
path-classes-eco:
	@$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(foreach run,$(CLASS_RUNS),$(ECO_CHECK_DIR)/classes/$(run).txt)
	@for run in $(CLASS_RUNS); do echo "== $(ECO_CHECK_DIR)/classes/$$run.txt"; cat $(ECO_CHECK_DIR)/classes/$$run.txt; done

# ============================================================================
# Views of the ECO top
# ============================================================================

$(ECO)/views/stawell.lef: $(ECO)/9_eco.odb $(LANE)/stawell_lane.lef flow/views_top.tcl constraints/stawell.sdc $(FLOW_COMMON)
	@mkdir -p $(ECO)/views
	$(foreach corner,fast typ slow,CORNER=$(corner) SDC_NO_DRIVERS=1 VIEWS_OUT=$(ECO)/views \
	  $(call layout_in,stawell,$(ECO),flow/views_top.tcl,$(ECO)/views/views_$(corner).log) &&) true

.PHONY: views-eco
views-eco: $(ECO)/views/stawell.lef
