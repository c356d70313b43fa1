# ============================================================================
# eco.mk : level floor ECO on the spares of the routed base top
# ============================================================================

ECO_PATCHES := eco/level_floor_rtl.patch $(wildcard eco/level_floor_bench.patch)
ECO_SRC     := build/eco/src
ECO         ?= build/stawell_eco

# ============================================================================
# Patched copy of the RTL and testbench
# ============================================================================

# The copy is made again only when the patches or the frozen sources change
# in content.
$(ECO_SRC)/sources.sha256: FORCE
	@mkdir -p $(ECO_SRC)
	@sha256sum $(ECO_PATCHES) $$(find rtl tb -type f | sort) > $@.new
	@if cmp -s $@.new $@ && test -d $(ECO_SRC)/rtl; then rm $@.new; else \
	  rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb && cp -r rtl tb $(ECO_SRC)/ && \
	  for patch in $(ECO_PATCHES); do patch -s -d $(ECO_SRC) -p1 < $$patch || exit 1; done && \
	  mv $@.new $@ && echo "eco: $(ECO_PATCHES) applied to $(ECO_SRC)"; fi

.PHONY: eco-src eco
eco-src: $(ECO_SRC)/sources.sha256
eco: $(ECO)/final.gds

# ============================================================================
# Synthesis of the patched RTL and of the new logic
# ============================================================================

ECO_TOP_RTL = $(ECO_SRC)/rtl/pkg/stawell_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
              $(ECO_SRC)/rtl/lane/stawell_lane.sv $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

# The whole patched top, which the ECO's netlist is proved against and
# which names the new registers
$(ECO)/synth.v: $(ECO_SRC)/sources.sha256 tools/synth.tcl constraints/stawell.sdc
	$(call synthesize,stawell,$(ECO),constraints/stawell.sdc,dsp_rst_n hresetn,stawell_lane,$(ECO_TOP_RTL))

# The new module alone, built from the spare modules' masters
ECO_MODULE := level_floor
SPARE_LIMIT_stawell ?= 300

$(ECO)/$(ECO_MODULE).v: $(ECO_SRC)/sources.sha256 tools/synth_spares.tcl
	$(call synthesize_spares,$(ECO_MODULE),$@,$(CHECK_PERIOD),rst_n,$(ECO_SRC)/rtl/pkg/stawell_pkg.sv $(ECO_SRC)/rtl/top/$(ECO_MODULE).sv)

# ============================================================================
# Spares chosen and the rewiring
# ============================================================================

# The spare table of the base top
$(ECO)/spares.tsv: $(TOP)/final.def scripts/spare_map.py
	@mkdir -p $(ECO)
	python3 scripts/spare_map.py check --level stawell --limit $(SPARE_LIMIT_stawell) $(TOP)/final.def --table $@ > $(ECO)/spares.log 2>&1 \
	  || { tail -20 $(ECO)/spares.log; exit 1; }
	tail -1 $(ECO)/spares.log

# The new logic's critical paths are the compare on the level path to the
# status bits and the response's way through the register block, whose
# next state arrives late; their cells keep near their cut points.
$(ECO)/eco_plan.tcl: $(ECO)/$(ECO_MODULE).v $(ECO)/synth.v $(ECO)/spares.tsv eco/level_floor_points.tsv \
    $(TOP)/final.def scripts/eco_map.py
	python3 scripts/eco_map.py $< --module $(ECO_MODULE) --prefix u_floor --points eco/level_floor_points.tsv \
	  --spares $(ECO)/spares.tsv --def $(TOP)/final.def --registers $(ECO)/synth.v \
	  $(foreach bit,0 1,--critical "write_status_floor[$(bit)]" --critical-from "write_status[$(bit)]") \
	  $(foreach bit,0 1 2 3 4 5,--critical-from "write_level[$(bit)]") \
	  $(foreach bit,0 1 2 3 4 5,--critical "rsp_rdata_floor[$(bit)]" --critical-from "rsp_rdata_next[$(bit)]") \
	  --critical rsp_error_floor --critical-from rsp_error_next \
	  --tcl $@ --record $(ECO)/spares_used.tsv --used $(ECO)/spares_used.txt

$(ECO)/9_eco.odb: $(ECO)/eco_plan.tcl $(TOP)/9_eco.odb flow/eco_spares.tcl constraints/level_floor_eco.sdc $(FLOW_COMMON)
	ECO_BASE=$(TOP)/9_eco.odb ECO_PLAN=$(ECO)/eco_plan.tcl \
	  $(call layout_in,stawell,$(ECO),flow/eco_spares.tcl,$(ECO)/9_eco.log)
	grep -h -E "^(ECO: [0-9]|Scene)|DRT-0199|ANT-0002" $(ECO)/9_eco.log | tail -12

$(ECO)/9_eco.def: $(ECO)/9_eco.odb ;

$(ECO)/final.def: $(ECO)/9_eco.def
	cp $< $@

$(ECO)/final.gds: $(ECO)/final.def $(LANE)/final.gds $(LANE)/stawell_lane.lef flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd design=$(ECO)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd top=stawell -rd lefs="$(KIT_LEFS) $(LANE)/stawell_lane.lef" \
	  -rd gds="$(KIT_GDS) $(LANE)/final.gds" > $(ECO)/gds.log 2>&1 || (tail -5 $(ECO)/gds.log; false)
	tail -1 $(ECO)/gds.log

# ============================================================================
# Own simulations of the patched copy
# ============================================================================

.PHONY: sim-xcheck-eco
sim-xcheck-eco: eco-src
	@$(MAKE) --no-print-directory sim-xcheck SIM_RTL=$(ECO_SRC)/rtl SIM_BENCH=$(ECO_SRC)/tb \
	  $(if $(filter command line,$(origin SIM_DIR)),,SIM_DIR=build/bench_eco)

# ============================================================================
# Picture
# ============================================================================

# The ECO top's west half, from the AHB slave to the FIFO, with the cells'
# outlines and its used spares marked
runs/stawell_eco_route.png: $(ECO)/final.gds $(ECO)/spares_used.tsv scripts/eco_picture.py
	klayout -zz -r scripts/eco_picture.py -rd gds=$(ECO)/final.gds -rd used=$(ECO)/spares_used.tsv -rd out=$@ \
	  -rd area="400 0 3500 1005" -rd width=1400 > $(ECO)/picture.log 2>&1 || { tail -5 $(ECO)/picture.log; exit 1; }
	tail -1 $(ECO)/picture.log

