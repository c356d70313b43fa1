# ============================================================================
# handoff.mk : hand-off set of the top and its model check
# ============================================================================

# The set is built from the top, with the parasitics of its 125 MHz
# sign-off, at which the models are checked. Session logs and the model
# check stay out of the hand-off folder.
HANDOFF              := build/handoff
HANDOFF_TOP          := build/stawell
HANDOFF_SIGNOFF      := build/signoff/stawell_125
HANDOFF_LANE_SIGNOFF := build/signoff/stawell_lane_125
HANDOFF_SIGNOFF_115  := build/signoff/stawell build/signoff/stawell_lane
HANDOFF_CHECK        := $(or $(CHECK_DIR),build/checks)/views

# Timing models, MODE_CORNER, one session each
HANDOFF_MODELS  := func_fast func_typ func_slow scan_shift_slow scan_shift_fast mbist_slow mbist_fast
HANDOFF_MODES   := func lanes_off scan_shift mbist

#                sign-off parasitics
SPEF_slow := $(HANDOFF_SIGNOFF)/parasitics/slow_1p08V_125C.spef
SPEF_typ  := $(HANDOFF_SIGNOFF)/parasitics/typ_1p20V_25C.spef
SPEF_fast := $(HANDOFF_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

model_mode   = $(patsubst %_$(lastword $(subst _, ,$(1))),%,$(1))
model_corner = $(lastword $(subst _, ,$(1)))
model_file   = $(HANDOFF)/stawell_$(if $(filter func,$(call model_mode,$(1))),,$(call model_mode,$(1))_)$(call model_corner,$(1)).lib

# The functional session at the slow corner also writes the abstract,
# netlist, SPEF and constraints.
HANDOFF_LIBS     := $(foreach model,$(HANDOFF_MODELS),$(call model_file,$(model)))
HANDOFF_PHYSICAL := $(HANDOFF)/stawell.lef $(HANDOFF)/stawell.v $(HANDOFF)/stawell_slow.spef \
                    $(foreach grade,125 115,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/stawell_$(mode)_$(grade).sdc))
HANDOFF_VIEWS    := $(HANDOFF)/stawell.gds $(HANDOFF)/stawell.upf $(HANDOFF)/stawell_pins.rst \
                    $(HANDOFF_PHYSICAL) $(HANDOFF_LIBS)

.PHONY: handoff check-views

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECK)/check.log scripts/handoff_manifest.py
	python3 scripts/handoff_manifest.py $(HANDOFF) \
	  --signoff $(HANDOFF_SIGNOFF)/report.json --signoff $(HANDOFF_LANE_SIGNOFF)/report.json \
	  $(foreach folder,$(HANDOFF_SIGNOFF_115),--signoff $(folder)/report.json) \
	  --check $(HANDOFF_CHECK)/check.log --gds $(HANDOFF_TOP)/final.gds --database $(HANDOFF_TOP)/9_eco.odb \
	  --def $(HANDOFF_TOP)/final.def --upf constraints/stawell.upf

# ============================================================================
# Sign-off results
# ============================================================================

# The models are timed with sign-off's parasitics. A failed sign-off still
# leaves them, and the manifest then records its verdict.
$(HANDOFF_SIGNOFF)/report.json: $(HANDOFF_TOP)/final.def $(HANDOFF_TOP)/final.gds
	@if test -n "$(DRY_RUN)"; then echo "handoff: sign-off not started in a dry run"; exit 0; fi; \
	  $(MAKE) --no-print-directory signoff || test -s $@

$(SPEF_slow) $(SPEF_typ) $(SPEF_fast): $(HANDOFF_SIGNOFF)/report.json
	@test -s $@ || { echo "handoff: sign-off left no $@"; exit 1; }

# ============================================================================
# Views
# ============================================================================

$(HANDOFF)/stawell.gds: $(HANDOFF_TOP)/final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/stawell.upf: constraints/stawell.upf
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/stawell_pins.rst: $(HANDOFF_TOP)/final.def scripts/pin_order.py
	@mkdir -p $(HANDOFF)
	python3 scripts/pin_order.py $< $@

HANDOFF_SOURCES := $(HANDOFF_TOP)/9_eco.odb $(LANE)/stawell_lane.lef flow/views_top.tcl constraints/stawell.sdc $(FLOW_COMMON)

define model_rule
$(call model_file,$(1)) $(if $(filter func_slow,$(1)),$(HANDOFF_PHYSICAL)) &: $(HANDOFF_SOURCES) $(SPEF_$(call model_corner,$(1)))
	@mkdir -p $(HANDOFF) $(HANDOFF_CHECK)
	CORNER=$(call model_corner,$(1)) VIEWS_MODE=$(call model_mode,$(1)) SDC_NO_DRIVERS=1 VIEWS_OUT=$(HANDOFF) \
	  VIEWS_SPEF=$(SPEF_$(call model_corner,$(1))) \
	  $$(call layout_in,stawell,$(HANDOFF_TOP),flow/views_top.tcl,$(HANDOFF_CHECK)/views_$(1).log)
endef
$(foreach model,$(HANDOFF_MODELS),$(eval $(call model_rule,$(model))))

# ============================================================================
# Model check
# ============================================================================

# Each model against the block's own timing at its ports, in the same mode
# and corner with sign-off's parasitics. The tolerance covers the lookup
# in the model's tables and the two timers' delay calculation, which
# differed by up to 10 ps.
VIEWS_TOLERANCE := 0.015

check-views: $(HANDOFF_CHECK)/check.log

$(HANDOFF_CHECK)/check.log: $(foreach model,$(HANDOFF_MODELS),$(HANDOFF_CHECK)/$(model).txt) \
    $(HANDOFF_LIBS) scripts/check_views.py scripts/liberty.py
	python3 scripts/check_views.py --tolerance $(VIEWS_TOLERANCE) --table $(HANDOFF_CHECK)/figures.rst \
	  --reset-table $(HANDOFF_CHECK)/resets.rst \
	  $(foreach model,$(HANDOFF_MODELS),$(call model_file,$(model))=$(HANDOFF_CHECK)/$(model).txt) \
	  > $@.new 2>&1; status=$$?; cat $@.new; test $$status -eq 0 && mv $@.new $@

$(HANDOFF_CHECK)/%.txt: scripts/port_timing.tcl constraints/stawell.sdc $(HANDOFF_SIGNOFF)/report.json \
    $(LANE)/stawell_lane.lef
	@mkdir -p $(dir $@)
	@rm -f $@
	PORT_MODE=$(call model_mode,$*) PORT_CORNER=$(call model_corner,$*) PORT_TOP=$(HANDOFF_SIGNOFF) \
	  PORT_LANE=$(LANE) PORT_OUT=$@ sta -no_init -no_splash -exit scripts/port_timing.tcl > $(HANDOFF_CHECK)/$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/$*.log; exit 1; }
	@test -s $@ || { tail -20 $(HANDOFF_CHECK)/$*.log; exit 1; }
