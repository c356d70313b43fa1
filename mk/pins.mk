# ============================================================================
# pins.mk : top pins against release 1.3
# ============================================================================

PINS_LEF   ?= build/stawell/views/stawell.lef
PINS_TABLE := tests/cases/release_1.3_pins.tsv

.PHONY: check-pins pin-table

# The abstract is read as found and never rebuilt here, so that a copy
# with a planted fault is checked as it stands; views-top writes it.
check-pins: scripts/pin_table.py $(PINS_TABLE)
	@test -s $(PINS_LEF) || { echo "PINS FAIL: no abstract $(PINS_LEF)"; exit 1; }
	python3 scripts/pin_table.py compare $(PINS_TABLE) $(PINS_LEF)

# Release 1.3's abstract is not in the checkout, so its path has no default.
pin-table: scripts/pin_table.py
	@test -n "$(PINS_RELEASE_LEF)" || { echo "pin-table: give PINS_RELEASE_LEF=FILE, release 1.3's top abstract"; exit 1; }
	python3 scripts/pin_table.py table $(PINS_RELEASE_LEF) $(PINS_TABLE)
