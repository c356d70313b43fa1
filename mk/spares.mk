# ============================================================================
# spares.mk : spare modules of both levels
# ============================================================================

SPARES_LANE_DEF   ?= $(LANE)/final.def
SPARES_TOP_DEF    ?= $(TOP)/final.def
SPARES_LANE_LIMIT ?= 200
SPARES_TOP_LIMIT  ?= 300
SPARES_LANE_USED  ?=
SPARES_TOP_USED   ?=
SPARES_LANE_BASE  ?= $(LANE)/3_spares.def
SPARES_TOP_BASE   ?= $(TOP)/3_spares.def
SPARES_OPTIONS    ?=
SPARES_LEF        ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SPARES_DIR        ?= $(CHECK_DIR)/spares

.PHONY: check-spares check-spares-lane check-spares-top

check-spares: check-spares-lane check-spares-top

# $(call spare_map,LEVEL,DEF,LIMIT,USED,BASE)
define spare_map
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spare_map.py check $(2) --level $(1) --limit $(3) --lef $(SPARES_LEF) \
	  --table $(SPARES_DIR)/$(1).tsv $(if $(4),--used $(4)) $(if $(5),--base $(5)) $(SPARES_OPTIONS)
endef

# The DEF is read as found and never rebuilt here, so that a copy with a
# planted fault is checked as it stands.
check-spares-lane: scripts/spare_map.py
	$(call spare_map,stawell_lane,$(SPARES_LANE_DEF),$(SPARES_LANE_LIMIT),$(SPARES_LANE_USED),$(SPARES_LANE_BASE))

check-spares-top: scripts/spare_map.py
	$(call spare_map,stawell,$(SPARES_TOP_DEF),$(SPARES_TOP_LIMIT),$(SPARES_TOP_USED),$(SPARES_TOP_BASE))
