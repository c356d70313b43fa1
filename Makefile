# ============================================================================
# Makefile : synthesis, layout and checks of both levels
# ============================================================================

LANE := build/stawell_lane
TOP  := build/stawell
WORK := build/flow

LANE_RTL := rtl/pkg/stawell_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
TOP_RTL  := rtl/pkg/stawell_pkg.sv $(sort $(wildcard rtl/common/*.sv)) rtl/lane/stawell_lane.sv \
            $(sort $(wildcard rtl/top/*.sv))

FLOW_COMMON := flow/common.tcl flow/views.tcl tools/layout_hooks.tcl

# Kit views for the GDS merge
PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_LEFS  := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef \
             $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
             $(PLATFORM)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
KIT_GDS   := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
             $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds

# Every stage's database stays, so that a run restarts from the stage that
# changed.
.SECONDARY:

.DEFAULT_GOAL := all

# make -n still runs a recipe line that calls $(MAKE). Such lines that would
# start sign-off test this first and stop.
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

include tools/flow.mk
-include tools/sim.mk
include mk/mutants.mk
-include tools/mutants.mk

.PHONY: all ci ci-steps ci-flow bench-signoff equivalence early floorplan-check pictures power-sources \
        synth-lane floorplan-lane place-lane route-lane lane-views \
        synth-top floorplan-top place-top route-top views-top equivalence-top signoff clean-flow FORCE

all: route-lane route-top

# Each step runs even when an earlier one failed, and the last line counts
# them. The benches share nothing with the build steps, so the two groups
# run side by side, each step of a group after the one before.
CI_BENCH := bench-lane bench-top bench-lane-125 bench-top-125 sim-level
CI_BUILD := ci-flow equivalence equivalence-top mutant-proofs early floorplan-check own-tests

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory ci-steps CI_GROUP="$(CI_BENCH)" > build/ci_bench.log 2>&1 & \
	  bench=$$!; \
	  $(MAKE) --no-print-directory ci-steps CI_GROUP="$(CI_BUILD)" 2>&1 | tee build/ci_build.log; \
	  wait $$bench; \
	  cat build/ci_bench.log; \
	  passed=$$(cat build/ci_bench.log build/ci_build.log | grep -c -E '^== [a-z0-9-]+ passed$$'); \
	  failed=$$(cat build/ci_bench.log build/ci_build.log | grep -c -E '^== [a-z0-9-]+ failed$$'); \
	  echo "ci: $$passed passed, $$failed failed"; \
	  test $$passed -eq $(words $(CI_BENCH) $(CI_BUILD)) -a $$failed -eq 0

ci-steps:
	@for step in $(CI_GROUP); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then echo "== $$step passed"; \
	  else echo "== $$step failed"; fi; \
	done

# ============================================================================
# Sources
# ============================================================================

# The stamps change only when the sources do, so that synthesis reruns on a
# change of content and not of dates.
$(LANE)/rtl.sha256: FORCE
	@mkdir -p $(LANE)
	@sha256sum $(LANE_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/rtl.sha256: FORCE
	@mkdir -p $(TOP)
	@sha256sum $(TOP_RTL) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ============================================================================
# Lane partition
# ============================================================================

synth-lane: $(LANE)/synth.v
floorplan-lane: $(LANE)/3_grid.odb
place-lane: $(LANE)/5_place.odb
route-lane: $(LANE)/final.gds

$(LANE)/synth.v: $(LANE)/rtl.sha256 tools/synth.tcl constraints/stawell_lane.sdc
	$(call synthesize,stawell_lane,$(LANE),constraints/stawell_lane.sdc,rst_n,,$(LANE_RTL))

$(LANE)/1_floorplan.odb: $(LANE)/synth.v flow/floorplan_lane.tcl flow/settings/stawell_lane.tcl $(FLOW_COMMON)
	$(call layout,stawell_lane,flow/floorplan_lane.tcl,$(LANE)/1_floorplan.log)

$(LANE)/3_grid.odb: $(LANE)/2_scan.odb flow/grid_lane.tcl
	$(call layout,stawell_lane,flow/grid_lane.tcl,$(LANE)/3_grid.log)

$(LANE)/final.gds: $(LANE)/final.def flow/gds_merge.py
	$(call gds_merge,stawell_lane,$(KIT_LEFS),$(KIT_GDS))

# Views for the top, written from the routed lane, one corner a session
lane-views: $(LANE)/stawell_lane.lef

$(LANE)/stawell_lane.lef: $(LANE)/9_eco.odb flow/views_lane.tcl constraints/stawell_lane.sdc
	$(foreach corner,fast typ slow,CORNER=$(corner) SDC_NO_DRIVERS=1 \
	  $(call layout,stawell_lane,flow/views_lane.tcl,$(LANE)/views_$(corner).log) &&) true

# ============================================================================
# Top level
# ============================================================================

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/3_grid.odb
place-top: $(TOP)/5_place.odb
route-top: $(TOP)/final.gds

$(TOP)/synth.v: $(TOP)/rtl.sha256 tools/synth.tcl constraints/stawell.sdc
	$(call synthesize,stawell,$(TOP),constraints/stawell.sdc,dsp_rst_n hresetn,stawell_lane,$(TOP_RTL))

$(TOP)/1_floorplan.odb: $(TOP)/synth.v $(LANE)/stawell_lane.lef flow/floorplan_top.tcl flow/settings/stawell.tcl $(FLOW_COMMON)
	$(call layout,stawell,flow/floorplan_top.tcl,$(TOP)/1_floorplan.log)

$(TOP)/3_grid.odb: $(TOP)/2_scan.odb flow/grid_top.tcl
	$(call layout,stawell,flow/grid_top.tcl,$(TOP)/3_grid.log)

$(TOP)/7_groute.odb: flow/block_diodes.tcl

# Hand-off views of the top from its routed database, one corner a session
VIEWS := $(TOP)/views
views-top: $(VIEWS)/stawell.lef $(VIEWS)/stawell_pins.rst

$(VIEWS)/stawell.lef: $(TOP)/9_eco.odb $(LANE)/stawell_lane.lef flow/views_top.tcl constraints/stawell.sdc $(FLOW_COMMON)
	@mkdir -p $(VIEWS)
	$(foreach corner,fast typ slow,CORNER=$(corner) SDC_NO_DRIVERS=1 VIEWS_OUT=$(VIEWS) \
	  $(call layout,stawell,flow/views_top.tcl,$(VIEWS)/views_$(corner).log) &&) true

$(VIEWS)/stawell_pins.rst: $(TOP)/final.def scripts/pin_order.py
	@mkdir -p $(VIEWS)
	python3 scripts/pin_order.py $< $@

$(TOP)/final.gds: $(TOP)/final.def $(LANE)/final.gds $(LANE)/stawell_lane.lef flow/gds_merge.py
	$(call gds_merge,stawell,$(KIT_LEFS) $(LANE)/stawell_lane.lef,$(KIT_GDS) $(LANE)/final.gds)

# ============================================================================
# Stages of both levels
# ============================================================================

build/%/2_scan.odb: build/%/1_floorplan.odb flow/scan_swap.tcl
	$(call layout,$*,flow/scan_swap.tcl,build/$*/2_scan.log)

build/%/3_spares.odb: build/%/3_grid.odb flow/spares.tcl flow/settings/spare_module.tcl
	$(call layout,$*,flow/spares.tcl,build/$*/3_spares.log)
	sed -n '/^region /,/^Spares:/p' build/$*/3_spares.log

build/%/4_gplace.odb: build/%/3_spares.odb flow/gplace.tcl flow/scan_stitch.tcl
	$(call layout,$*,flow/gplace.tcl,build/$*/4_gplace.log)

build/%/4_gplace.def: build/%/4_gplace.odb flow/check_gplace.tcl
	$(call layout,$*,flow/check_gplace.tcl,build/$*/4_check.log)

build/%/5_place.odb: build/%/4_gplace.odb flow/place.tcl
	$(call layout,$*,flow/place.tcl,build/$*/5_place.log)
	grep -h -E "^(worst slack|tns|Design area|Mode)" build/$*/5_place.log

build/%/6_cts.odb: build/%/5_place.odb flow/cts.tcl flow/clock_trunk.tcl flow/settings/%.tcl
	$(call layout,$*,flow/cts.tcl,build/$*/6_cts.log)
	grep -h -E "^(Design area|Scene)" build/$*/6_cts.log

build/%/7_groute.odb: build/%/6_cts.odb flow/groute.tcl flow/settings/%.tcl
	$(call layout,$*,flow/groute.tcl,build/$*/7_groute.log)
	grep -h -E "^(Design area|Scene)|GRT-9010" build/$*/7_groute.log

build/%/8_route.odb: build/%/7_groute.odb flow/route.tcl
	$(call layout,$*,flow/route.tcl,build/$*/8_route.log)
	grep -h -E "^(Design area|Scene|Router)|ANT-0002|check_wiring" build/$*/8_route.log

build/%/9_eco.odb: build/%/8_route.odb flow/eco.tcl
	$(call layout,$*,flow/eco.tcl,build/$*/9_eco.log)
	grep -h -E "^(Design area|Scene)|ANT-0002|check_wiring" build/$*/9_eco.log

build/%/9_eco.def: build/%/9_eco.odb ;

# The routed database that sign-off reads, as DEF
build/%/final.def: build/%/9_eco.def
	cp $< $@

# $(call gds_merge,LEVEL,LEFS,GDS)
define gds_merge
	klayout -zz -r flow/gds_merge.py -rd design=build/$(1)/final.def -rd out=build/$(1)/final.gds \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd top=$(1) -rd lefs="$(2)" -rd gds="$(3)" \
	  > build/$(1)/gds.log 2>&1 || (tail -5 build/$(1)/gds.log; false)
	tail -1 build/$(1)/gds.log
endef

# ============================================================================
# Checks
# ============================================================================

# The lane through global placement, held to its constraints, macros and
# supplies
ci-flow: $(LANE)/4_gplace.def

# The netlist after global placement and scan stitching against the RTL
equivalence: $(LANE)/4_gplace.def
	$(call equivalence,stawell_lane,$(WORK)/equivalence_lane,$(LANE)/4_gplace.v,$(LANE_RTL),,$(LANE)/stages)

# The top's synthesized netlist against the RTL, the lanes as black boxes
equivalence-top: $(TOP)/synth.v
	$(call equivalence,stawell,$(WORK)/equivalence_top,$(TOP)/synth.v,$(TOP_RTL),stawell_lane,$(TOP)/stages)

early: $(LANE)/4_gplace.def $(LANE)/stawell_lane.lef $(TOP)/synth.v
	signoff run signoff/stawell_lane_125.toml --early $(LANE)/4_gplace.def --out build/signoff/early_stawell_lane_125
	signoff run signoff/stawell_125.toml --early $(TOP)/synth.v --out build/signoff/early_stawell_125

# Both levels' floorplans with their grids, and their placements
floorplan-check: $(LANE)/5_place.odb $(TOP)/5_place.odb
	$(call floorplan_check,stawell_lane,floorplan,$(LANE)/3_grid.def)
	$(call floorplan_check,stawell_lane,placed,$(LANE)/5_place.def)
	$(call floorplan_check,stawell,floorplan,$(TOP)/3_grid.def)
	$(call floorplan_check,stawell,placed,$(TOP)/5_place.def)

# $(call floorplan_check,LEVEL,STAGE,DEF)
define floorplan_check
	LEVEL=$(1) CHECK_STAGE=$(2) CHECK_DEF=$(3) LANE_VIEWS=$(LANE) \
	  openroad -no_init -exit scripts/check_floorplan.tcl > build/$(1)/check_$(2).log 2>&1 || (grep FAULT build/$(1)/check_$(2).log; tail -3 build/$(1)/check_$(2).log; false)
	tail -1 build/$(1)/check_$(2).log

endef

# The bench and its mutants at each level, each in a folder of its own so
# that a whole run's reports stay
bench-signoff: bench-lane bench-top bench-lane-125 bench-top-125

bench-lane:
	signoff run signoff/stawell_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_stawell_lane

bench-top:
	signoff run signoff/stawell.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_stawell

# The 125 MHz grade's design files differ in the clock's period alone, so
# its bench runs without coverage and mutants, which do not depend on it.
bench-lane-125:
	signoff run signoff/stawell_lane_125.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_stawell_lane_125

bench-top-125:
	signoff run signoff/stawell_125.toml --only lock,design,bench -j $(THREADS) --out build/signoff/ci_stawell_125

# Own simulations that fit in CI; the time-base wrap takes 13 minutes and
# runs in test-long
own-tests: sim-model sim-xcheck sim-power-cycle sim-random-start sim-level-range sim-level-range-mutant

test-long: sim-wrap

# Both levels to GDS, then a whole sign-off run of each at each grade: the
# lane at both grades side by side first, since each top's run needs the
# lane's verdict at its grade, then the top at both grades, then the own
# checks. SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_LANES := stawell_lane stawell_lane_125
SIGNOFF_TOPS  := stawell_125 stawell

# $(call signoff_pair,NAMES,THREADS): the runs side by side in the
# background, each logged beside its build, and the status of each
SIGNOFF_TOP_THREADS := 6

define signoff_pair
	for name in $(1); do \
	  signoff run signoff/$$name.toml -j $(2) $(SIGNOFF_FLAGS) > build/signoff_$$name.log 2>&1 & \
	  eval "pid_$$name=$$!"; \
	done; \
	for name in $(1); do \
	  eval "wait \$$pid_$$name"; status=$$?; \
	  echo "$$name: $$(tail -1 build/signoff_$$name.log)"; \
	  test $$status -eq 0 || failed="$$failed $$name"; \
	done
endef

signoff: $(LANE)/final.gds $(TOP)/final.gds views-top
	@if test -n "$(DRY_RUN)"; then echo "signoff: not started in a dry run"; exit 0; fi; \
	  failed=""; \
	  $(call signoff_pair,$(SIGNOFF_LANES),$(THREADS)); \
	  $(call signoff_pair,$(SIGNOFF_TOPS),$(SIGNOFF_TOP_THREADS)); \
	  $(MAKE) --no-print-directory -k -j4 CHECK_THREADS=1 checks > build/checks.log 2>&1 || failed="$$failed checks"; \
	  tail -40 build/checks.log; \
	  test -z "$$failed" || { echo "signoff: failed:$$failed"; exit 1; }

# The supply taps of the top and the landings of the lane, as [power]
# tables for the sign-off configurations
power-sources: $(TOP)/3_grid.odb
	LEVEL=stawell CHECK_DEF=$(TOP)/3_grid.def LANE_VIEWS=$(LANE) \
	  openroad -no_init -exit flow/power_sources.tcl 2>&1 | sed -n '/^\[power\]/,$$p'

# ============================================================================
# Own checks on the final netlists and sign-off results
# ============================================================================

CHECK_DIR     ?= build/checks
CHECK_THREADS ?= 3
CHECK_SEED    ?= 1
CHECK_PERIOD  ?= 8.000
EXTRA_SDC     ?=
export EXTRA_SDC
LANE_SIGNOFF  := build/signoff/stawell_lane_125
TOP_SIGNOFF   := build/signoff/stawell_125
TOP_SIGNOFF_115 := build/signoff/stawell
LANE_FINAL    ?= $(LANE_SIGNOFF)/layout/final.v
TOP_FINAL     ?= $(TOP_SIGNOFF)/layout/final.v
WORKLOAD_LOG  ?= $(TOP_SIGNOFF)/bench/run.test=workload.log
LANE_NAMES    := u_lane0 u_lane1 u_lane2 u_lane3
IR_WINDOWS    := heavy load
FLAT_MODES    := func lanes_off scan_shift mbist
FLAT_CORNERS  := slow fast
CLOCK_CORNERS := slow typ fast

include tools/checks.mk

# The isolation signal as the specification defines it, since synthesis
# keeps no net iso_en
UPF_SIGNAL := iso_en=u_regs.lane_iso&!test_mode

include tools/upf.mk

.PHONY: checks path-classes check-scan check-template check-isolation check-upf check-ir check-flat check-sram check-clock check-power-cycle \
        check-mbist check-antenna check-equivalence

checks: check-scan check-template check-isolation check-upf check-ir check-flat check-clock check-power-cycle \
        check-mbist check-antenna check-equivalence check-pins check-sram check-spares

# Scan shift through every chain
check-scan: sim-scan-lane sim-scan-top

$(CHECK_DIR)/scan/lane.f: $(LANE_FINAL) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(LANE_FINAL) --log stawell_lane=$(LANE)/4_gplace.log --plusargs $@

$(CHECK_DIR)/scan/top.f: $(TOP_FINAL) $(LANE_FINAL) scripts/scan_chains.py scripts/netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/scan_chains.py $(TOP_FINAL) --block $(LANE_FINAL) \
	  --log stawell=$(TOP)/4_gplace.log --log stawell_lane=$(LANE)/4_gplace.log \
	  --probe 'lane_iso=u_regs\.lane_iso\$$.*' --probe 'lane_reset=u_regs\.lane_reset\$$.*' --plusargs $@

# Template broadcast depth in every lane
check-template:
	python3 scripts/tpl_depth.py $(TOP_FINAL) $(LANE_FINAL)

# Every lane output enters its isolation clamp first
check-isolation:
	python3 scripts/iso_clamps.py $(TOP_FINAL) $(LANE_FINAL)

# Static IR drop of both levels, from sign-off and from two workload windows
check-ir: $(foreach window,$(IR_WINDOWS),$(CHECK_DIR)/power/$(window)/top/power.txt)
	python3 scripts/ir_combined.py --top $(TOP_SIGNOFF) --lane $(LANE_SIGNOFF) \
	  $(foreach window,$(IR_WINDOWS),--window $(window)=$(CHECK_DIR)/power/$(window))

$(CHECK_DIR)/power/%_taps.tcl: signoff/%_common.toml scripts/power_taps.py
	@mkdir -p $(dir $@)
	python3 scripts/power_taps.py $< $@

# The sign-off folder of a level at the grade that the checks judge
level_signoff = $(if $(filter stawell,$(1)),$(TOP_SIGNOFF),$(LANE_SIGNOFF))

# $(call ir_window,LEVEL,SCOPE,VCD,OUT,BLOCKS)
define ir_window
	@mkdir -p $(4)
	LEVEL=$(1) LANE_VIEWS=$(LANE) WINDOW_DEF=$(call level_signoff,$(1))/layout/final.def \
	  WINDOW_SPEF=$(call level_signoff,$(1))/parasitics/typ_1p20V_25C.spef WINDOW_VCD=$(3) WINDOW_SCOPE=$(2) \
	  WINDOW_SOURCES=$(CHECK_DIR)/power/$(1)_taps.tcl WINDOW_OUT=$(4) WINDOW_BLOCKS="$(5)" \
	  openroad -no_init -threads 1 -exit scripts/ir_window.tcl > $(4)/run.log 2>&1 \
	  || { tail -20 $(4)/run.log; exit 1; }
	@grep -E "^power:" $(4)/run.log
endef

define ir_lane_rule
$(CHECK_DIR)/power/$(1)/$(2)/power.txt: $(CHECK_DIR)/power/$(1).vcd scripts/ir_window.tcl \
    $(CHECK_DIR)/power/stawell_lane_taps.tcl
	@rm -f $$@
	$$(call ir_window,stawell_lane,stawell_tb/dut/$(2),$$<,$$(dir $$@),)
endef
$(foreach window,$(IR_WINDOWS),$(foreach lane,$(LANE_NAMES),$(eval $(call ir_lane_rule,$(window),$(lane)))))

$(CHECK_DIR)/power/%/top/power.txt: $(CHECK_DIR)/power/%.vcd scripts/ir_window.tcl \
    $(CHECK_DIR)/power/stawell_taps.tcl $(foreach lane,$(LANE_NAMES),$(CHECK_DIR)/power/%/$(lane)/power.txt)
	@rm -f $@
	$(call ir_window,stawell,stawell_tb/dut,$<,$(dir $@),$$(for lane in $(LANE_NAMES); do \
	  printf '%s %s ' $$lane $$(awk '$$1 == "cells_w" {print $$2}' $(CHECK_DIR)/power/$*/$$lane/power.txt); done))

# Flat timing across the hierarchy in every mode at both corners, at the
# 125 MHz grade in flat/ and at the 115 MHz grade in flat_115/, each held
# to the top's own sign-off at that grade
FLAT_RUNS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(1)/$(mode)_$(corner)/slack.txt))

check-flat: $(call FLAT_RUNS,$(CHECK_DIR)/flat) $(call FLAT_RUNS,$(CHECK_DIR)/flat_115)
	python3 scripts/flat_summary.py $(CHECK_DIR)/flat --top $(TOP_SIGNOFF)/report.json
	python3 scripts/flat_summary.py $(CHECK_DIR)/flat_115 --top $(TOP_SIGNOFF_115)/report.json

# $(call flat_rule,FOLDER,GRADE)
define flat_rule
$(1)/%/slack.txt: scripts/flat_timing.tcl constraints/stawell.sdc $$(TOP_FINAL) $$(LANE_FINAL)
	@mkdir -p $$(dir $$@)
	@rm -f $$@
	DSP_GRADE=$(2) FLAT_MODE=$$(patsubst %_$$(lastword $$(subst _, ,$$*)),%,$$*) FLAT_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  FLAT_TOP=$$(TOP_SIGNOFF) FLAT_LANE=$$(LANE_SIGNOFF) FLAT_OUT=$$(dir $$@) \
	  sta -no_init -no_splash -exit scripts/flat_timing.tcl > $$(dir $$@)run.log 2>&1 \
	  || { tail -20 $$(dir $$@)run.log; exit 1; }
	@test -s $$@ || { tail -20 $$(dir $$@)run.log; exit 1; }
	@grep "^FLAT" $$(dir $$@)run.log
endef
$(eval $(call flat_rule,$(CHECK_DIR)/flat,125))
$(eval $(call flat_rule,$(CHECK_DIR)/flat_115,115))

# Worst setup path of each class (SRAM read and inputs, clamp enable,
# spine and read-out hops, ports, the lane's datapath): placed, from the
# flow's estimate at 125 MHz, and routed, flat with sign-off's parasitics
# in func and lanes_off at 125 MHz and in func at 115 MHz
CLASS_RUNS := func_125 lanes_off_125 func_115

path-classes: build/stawell_lane/5_place_classes.txt build/stawell/5_place_classes.txt \
    $(foreach run,$(CLASS_RUNS),$(CHECK_DIR)/classes/$(run).txt)
	@for file in $^; do echo "== $$file"; cat $$file; done

build/%/5_place_classes.txt: build/%/5_place.odb flow/classes_placed.tcl flow/path_classes.tcl
	$(call layout,$*,flow/classes_placed.tcl,build/$*/5_classes.log)

$(CHECK_DIR)/classes/%.txt: scripts/path_classes.tcl flow/path_classes.tcl constraints/stawell.sdc $(TOP_FINAL) $(LANE_FINAL)
	@mkdir -p $(dir $@)
	@rm -f $@
	DSP_GRADE=$(lastword $(subst _, ,$*)) CLASS_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) \
	  FLAT_TOP=$(if $(filter 115,$(lastword $(subst _, ,$*))),$(TOP_SIGNOFF_115),$(TOP_SIGNOFF)) FLAT_LANE=$(LANE_SIGNOFF) \
	  CLASS_OUT=$@ sta -no_init -no_splash -exit scripts/path_classes.tcl > $(CHECK_DIR)/classes/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(CHECK_DIR)/classes/$*.log; exit 1; }

# Worst setup into every SRAM's inputs and out of its A_DOUT, and hold
# into its inputs, flat at the 125 MHz grade
SRAM_RUNS := func_slow mbist_slow func_fast mbist_fast

check-sram: $(foreach run,$(SRAM_RUNS),$(CHECK_DIR)/sram/$(run).txt)
	python3 scripts/sram_table.py $^ --table $(CHECK_DIR)/sram/table.rst

$(CHECK_DIR)/sram/%.txt: scripts/sram_paths.tcl constraints/stawell.sdc $(TOP_FINAL) $(LANE_FINAL)
	@mkdir -p $(dir $@)
	@rm -f $@
	DSP_GRADE=125 SRAM_MODE=$(firstword $(subst _, ,$*)) SRAM_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_TOP=$(TOP_SIGNOFF) FLAT_LANE=$(LANE_SIGNOFF) SRAM_OUT=$@ \
	  sta -no_init -no_splash -exit scripts/sram_paths.tcl > $(CHECK_DIR)/sram/$*.log 2>&1 \
	  || { rm -f $@; tail -20 $(CHECK_DIR)/sram/$*.log; exit 1; }
	@grep "^SRAM PATHS" $(CHECK_DIR)/sram/$*.log || { rm -f $@; tail -20 $(CHECK_DIR)/sram/$*.log; exit 1; }

# Slew at every clock tree pin across the hierarchy, in every mode at every
# corner
check-clock: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock/$(mode)_$(corner)/slew.txt))
	python3 scripts/clock_summary.py $(CHECK_DIR)/clock --modes "$(FLAT_MODES)" --corners "$(CLOCK_CORNERS)"

$(CHECK_DIR)/clock/%/slew.txt: scripts/clock_tree.tcl constraints/stawell.sdc $(TOP_FINAL) $(LANE_FINAL)
	@mkdir -p $(dir $@)
	@rm -f $@ $(dir $@)figures.txt
	CLOCK_MODE=$(patsubst %_$(lastword $(subst _, ,$*)),%,$*) CLOCK_CORNER=$(lastword $(subst _, ,$*)) \
	  FLAT_TOP=$(TOP_SIGNOFF) FLAT_LANE=$(LANE_SIGNOFF) CLOCK_OUT=$(dir $@) \
	  sta -no_init -no_splash -exit scripts/clock_tree.tcl > $(dir $@)run.log 2>&1 \
	  || { rm -f $@; tail -20 $(dir $@)run.log; exit 1; }
	@grep "^CLOCK SLEW" $(dir $@)run.log || { rm -f $@; tail -20 $(dir $@)run.log; exit 1; }

# Antenna ratios in both GDS files with a strict copy of the kit's deck.
# Every call runs the deck again, since the GDS files have rules of the flow.
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_THREADS  ?= 4
ANTENNA_GDS_stawell      ?= $(TOP)/final.gds
ANTENNA_GDS_stawell_lane ?= $(LANE)/final.gds

check-antenna: $(CHECK_DIR)/antenna/stawell.txt $(CHECK_DIR)/antenna/stawell_lane.txt

$(CHECK_DIR)/antenna/strict.drc: scripts/antenna_strict.py $(ANTENNA_KIT_DECK)
	@mkdir -p $(dir $@)
	python3 scripts/antenna_strict.py deck $(ANTENNA_KIT_DECK) $@

# $(call antenna_rule,LEVEL)
define antenna_rule
$(CHECK_DIR)/antenna/$(1).txt: $(CHECK_DIR)/antenna/strict.drc FORCE
	@test -s $(ANTENNA_GDS_$(1)) || { echo "ANTENNA FAIL $(1): no $(ANTENNA_GDS_$(1))"; exit 1; }
	@rm -f $$@ $(CHECK_DIR)/antenna/$(1).lyrdb
	klayout -b -r $$< -rd threads=$(ANTENNA_THREADS) -rd input=$(abspath $(ANTENNA_GDS_$(1))) -rd topcell=$(1) \
	  -rd report=$(abspath $(CHECK_DIR)/antenna/$(1).lyrdb) > $(CHECK_DIR)/antenna/$(1).log 2>&1 \
	  || { tail -20 $(CHECK_DIR)/antenna/$(1).log; exit 1; }
	python3 scripts/antenna_strict.py count $(CHECK_DIR)/antenna/$(1).lyrdb --level $(1) > $$@.new; \
	  status=$$$$?; cat $$@.new; test $$$$status -eq 0 && mv $$@.new $$@
endef
$(foreach level,stawell stawell_lane,$(eval $(call antenna_rule,$(level))))

# Both final netlists against the RTL, the lanes as black boxes at the top.
# Sign-off's own comparison rests some points on random cycles (one at the
# top, 278 in the lane's multipliers), which this proof covers.
check-equivalence: $(LANE_FINAL) $(TOP_FINAL)
	$(call equivalence,stawell_lane,$(CHECK_DIR)/equivalence/stawell_lane,$(LANE_FINAL),$(LANE_RTL),,$(LANE)/stages)
	$(call unobservable_spares,$(LANE_FINAL),$(CHECK_DIR)/equivalence/stawell_lane)
	$(call equivalence,stawell,$(CHECK_DIR)/equivalence/stawell,$(TOP_FINAL),$(TOP_RTL),stawell_lane,$(TOP)/stages)
	$(call unobservable_spares,$(TOP_FINAL),$(CHECK_DIR)/equivalence/stawell)

# The spare cells of a netlist that the proof above left unobservable: every
# spare instance, less those that an ECO used, which the proof compared.
# $(call unobservable_spares,NETLIST,DIR)
define unobservable_spares
	grep -o -E '^ *sg13g2_[a-z0-9_]+ +spare_[a-z_]+_[0-9]+_[a-z]+[0-9] ' $(1) | awk '{print $$2}' | sort > $(2)/spares.txt
	$(if $(SPARES_USED),awk '{print $$1}' $(SPARES_USED) | grep -v -x -F -f - $(2)/spares.txt > $(2)/unobservable.txt || true,cp $(2)/spares.txt $(2)/unobservable.txt)
	@test -s $(2)/unobservable.txt || { echo "equivalence: no spare cells found in $(1)"; exit 1; }
	@echo "equivalence: $$(wc -l < $(2)/unobservable.txt) spare cells unobservable, listed in $(2)/unobservable.txt"
endef

# Lane power cycle on the final netlists
check-power-cycle: sim-power-cycle-netlist

$(CHECK_DIR)/power_cycle/lane_state.svh: $(LANE_FINAL) $(TOP_FINAL) scripts/lane_state.py scripts/netlist.py
	@mkdir -p $(dir $@)
	python3 scripts/lane_state.py $(LANE_FINAL) $(TOP_FINAL) stawell_tb.dut $@ $(LANE_NAMES)

# Memory BIST on the final netlists
check-mbist: sim-mbist-netlist

# ============================================================================
# Pictures
# ============================================================================

pictures: runs/stawell_lane_place.png runs/stawell_place.png runs/stawell_lane_route.png runs/stawell_route.png \
          runs/stawell_clock.png runs/stawell_lane_clock.png

runs/%_place.png: build/%/5_place.def flow/picture.tcl
	LEVEL=$* LANE_VIEWS=$(LANE) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=$(if $(filter stawell,$*),6.0,2.5) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/$*/picture.log 2>&1

runs/%_route.png: build/%/final.def flow/picture.tcl
	LEVEL=$* LANE_VIEWS=$(LANE) PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=$(if $(filter stawell,$*),6.0,2.5) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/$*/picture_route.log 2>&1

runs/%_clock.png: build/%/final.def flow/picture.tcl
	LEVEL=$* LANE_VIEWS=$(LANE) PICTURE_DEF=$< PICTURE=$@ PICTURE_CLOCK=1 PICTURE_RESOLUTION=$(if $(filter stawell,$*),6.0,2.5) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > build/$*/picture_clock.log 2>&1

build/%/5_place.def: build/%/5_place.odb ;

clean-flow:
	rm -rf $(LANE) $(TOP) $(WORK)

FORCE:

# ============================================================================
# Hand-off set
# ============================================================================

include mk/handoff.mk
include mk/pins.mk
include mk/spares.mk
