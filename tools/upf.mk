# ============================================================================
# upf.mk : the UPF read by the router onto the routed top
# ============================================================================

# The Makefile sets CHECK_DIR, CHECK_THREADS, TOP, LANE, TOP_FINAL and
# LANE_FINAL and UPF_SIGNAL. UPF_FILE may name another power intent, such as a
# faulty copy.

UPF_FILE      ?= constraints/stawell.upf
UPF_DB        := $(TOP)/9_eco.odb
UPF_REGISTERS := $(TOP)/registers.tsv
UPF_DIR       := $(CHECK_DIR)/upf
UPF_LIBS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
                 $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
                 $(LANE)/stawell_lane_typ.lib

.PHONY: check-upf

# With --no-guess the reader stops at any command or option that it would
# drop, and the log may hold no warning either.
check-upf:
	@rm -rf $(UPF_DIR) && mkdir -p $(UPF_DIR)
	@UPF_FILE=$(UPF_FILE) UPF_DB=$(UPF_DB) UPF_REGISTERS=$(UPF_REGISTERS) \
	  UPF_LIBS="$(UPF_LIBS)" UPF_OUT=$(UPF_DIR) \
	  laypnr --no-guess -threads $(CHECK_THREADS) -exit tools/upf_read.tcl > $(UPF_DIR)/read.log 2>&1 \
	  || { grep -E "ERROR|WARNING|^Error" $(UPF_DIR)/read.log | head -10; echo "UPF FAIL: the reader stopped"; exit 1; }
	@! grep -E "^\[(WARNING|ERROR)" $(UPF_DIR)/read.log || { echo "UPF FAIL: messages of the reader"; exit 1; }
	@grep -q "^UPF READ DONE" $(UPF_DIR)/read.log || { tail -5 $(UPF_DIR)/read.log; echo "UPF FAIL: read incomplete"; exit 1; }
	python3 scripts/upf_check.py --source $(UPF_FILE) --read $(UPF_DIR) --top $(TOP_FINAL) --lane $(LANE_FINAL) \
	  --signal '$(UPF_SIGNAL)' --clamps $(UPF_DIR)/clamps.txt
