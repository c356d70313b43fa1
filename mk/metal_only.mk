# ============================================================================
# metal_only.mk : ECO top held to its base below Metal1
# ============================================================================

METAL_ONLY_BASE_DEF ?= $(TOP)/final.def
METAL_ONLY_BASE_GDS ?= $(TOP)/final.gds
METAL_ONLY_ECO_DEF  ?= $(ECO)/final.def
METAL_ONLY_ECO_GDS  ?= $(ECO)/final.gds
METAL_ONLY_RENAMES  ?= $(ECO)/renames.tsv
METAL_ONLY_LAYERS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

.PHONY: check-metal-only

# The inputs are read as found and never rebuilt here, so that a copy with a
# planted fault is checked as it stands.
check-metal-only: scripts/metal_only.py
	python3 scripts/metal_only.py check --base-def $(METAL_ONLY_BASE_DEF) --eco-def $(METAL_ONLY_ECO_DEF) \
	  --base-gds $(METAL_ONLY_BASE_GDS) --eco-gds $(METAL_ONLY_ECO_GDS) \
	  --renames $(METAL_ONLY_RENAMES) --layers $(METAL_ONLY_LAYERS)
