# ============================================================================
# eco.mk : peak level ECO on the routed top of release 1.2
# ============================================================================

ECO_PATCHES := eco/peak_level_rtl.patch $(wildcard eco/peak_level_bench.patch)
ECO_SRC     := build/eco/src
ECO         := build/stawell_eco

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

.PHONY: eco-src
eco-src: $(ECO_SRC)/sources.sha256

# ============================================================================
# Synthesis of the patched RTL
# ============================================================================

ECO_TOP_RTL = $(ECO_SRC)/rtl/pkg/stawell_pkg.sv $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
              $(ECO_SRC)/rtl/lane/stawell_lane.sv $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv))

$(ECO)/synth.v: $(ECO_SRC)/sources.sha256 tools/synth.tcl constraints/stawell.sdc
	$(call synthesize,stawell,$(ECO),constraints/stawell.sdc,dsp_rst_n hresetn,stawell_lane,$(ECO_TOP_RTL))

# ============================================================================
# Cone of the changed registers
# ============================================================================

# Exactly the 24 D pins of the result word's bits 5:0 may change.
ECO_LIBS := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
ECO_ENDPOINTS := pin u_fifo\.g_word\[[0-3]\]\.word_reg\[[0-5]\]\$$_DFF_PP0_ D

# The base's routed netlist, whose gates the cone may reuse
$(ECO)/base_final.v: $(TOP)/final.def tests/faults/final_netlist.tcl
	@mkdir -p $(ECO)
	LEVEL=stawell NETLIST_DEF=$(TOP)/final.def NETLIST_OUT=$@ \
	  openroad -no_init -no_splash -threads 1 -exit tests/faults/final_netlist.tcl > $(ECO)/base_final.log 2>&1 \
	  || { tail -5 $(ECO)/base_final.log; exit 1; }

$(ECO)/eco_cone.tcl: $(ECO)/synth.v $(TOP)/synth.v $(ECO)/base_final.v $(TOP)/final.def scripts/eco_cone.py scripts/netlist.py
	python3 scripts/eco_cone.py $(TOP)/synth.v $(ECO)/synth.v $@ $(foreach lib,$(ECO_LIBS),--lib $(lib)) \
	  --def $(TOP)/final.def --base-final $(ECO)/base_final.v --report $(ECO)/eco_cone.txt \
	  --expect '$(ECO_ENDPOINTS)' --expect-count 24

# ============================================================================
# ECO on the routed top
# ============================================================================

$(ECO)/9_eco.odb: $(ECO)/eco_cone.tcl $(TOP)/9_eco.odb flow/peak_level_eco.tcl $(FLOW_COMMON)
	ECO_BASE=$(TOP)/9_eco.odb $(call layout_in,stawell,$(ECO),flow/peak_level_eco.tcl,$(ECO)/9_eco.log)
	grep -h -E "^(ECO: [0-9]|Scene)|DRT-0199|ANT-0002" $(ECO)/9_eco.log | tail -12

$(ECO)/9_eco.def: $(ECO)/9_eco.odb ;

$(ECO)/final.def: $(ECO)/9_eco.def
	cp $< $@

$(ECO)/final.gds: $(ECO)/final.def $(LANE)/final.gds $(LANE)/stawell_lane.lef flow/gds_merge.py
	klayout -zz -r flow/gds_merge.py -rd design=$(ECO)/final.def -rd out=$@ \
	  -rd tech=$(PLATFORM)/sg13g2.lyt -rd top=stawell -rd lefs="$(KIT_LEFS) $(LANE)/stawell_lane.lef" \
	  -rd gds="$(KIT_GDS) $(LANE)/final.gds" > $(ECO)/gds.log 2>&1 || (tail -5 $(ECO)/gds.log; false)
	tail -1 $(ECO)/gds.log

.PHONY: eco
eco: $(ECO)/final.gds

# ============================================================================
# New and rerouted nets
# ============================================================================

# The nets that the ECO added, repinned or rerouted against release 1.2's
# routed top, and their worst slew at each corner with sign-off's netlist
# and parasitics
ECO_SIGNOFF := build/signoff/stawell-eco
ECO_REPORT  := $(or $(CHECK_DIR),build/checks)/eco

.PHONY: eco-nets
eco-nets: $(foreach corner,slow typ fast,$(ECO_REPORT)/slew_$(corner).log)

$(ECO_REPORT)/nets.txt: $(TOP)/final.def $(ECO)/final.def scripts/eco_nets.py
	@mkdir -p $(dir $@)
	python3 scripts/eco_nets.py $(TOP)/final.def $(ECO)/final.def --list $@

$(ECO_REPORT)/slew_%.log: $(ECO_REPORT)/nets.txt scripts/eco_slew.tcl constraints/stawell.sdc $(ECO_SIGNOFF)/report.json
	ECO_CORNER=$* ECO_SIGNOFF=$(ECO_SIGNOFF) ECO_LANE_VIEWS=$(LANE) ECO_NETS=$< \
	  sta -no_init -no_splash -exit scripts/eco_slew.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep -q "^ECO SLEW PASS" $@.new || { grep "^ECO SLEW" $@.new; exit 1; }
	@mv $@.new $@
	@grep "^ECO SLEW" $@

# ============================================================================
# Release 1.2 unchanged
# ============================================================================

# The base top and the lane that the ECO starts from and reuses must be
# release 1.2's, byte for byte.
.PHONY: check-base
check-base: $(TOP)/final.gds $(LANE)/final.gds
	@grep -v '^#' eco/release_1.2.sha256 | sha256sum -c - || { echo "BASE FAIL: not release 1.2's layout"; exit 1; }
	@echo "BASE PASS: release 1.2's layout"
