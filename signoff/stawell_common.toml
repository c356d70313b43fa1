# ============================================================================
# stawell_common.toml : settings of the top level that both grades share
# ============================================================================

# Included by signoff/stawell.toml (115 MHz) and signoff/stawell_125.toml
# (125 MHz), which add the limits, the design file, the modes with their
# grade, and the lane partition with its sign-off run. Both sign off the
# same layout.

[files]
synth = "build/stawell/synth.v"
def   = "build/stawell/final.def"
gds   = "build/stawell/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# ============================================================================
# Scan lockup latch
# ============================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_0"]
reason = "chain 0 runs from the hclk flops into the dsp_clk flops through a lockup latch that holds the last hclk bit for half a shift cycle"

# ============================================================================
# Unread inputs
# ============================================================================

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "the AHB-Lite slave takes every transfer as a single access and grants every protection level, so burst type and protection are not used, as the interface specification's port table states"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and IDLE and BUSY both get a zero-wait OKAY, so only bit 1 of the transfer type is read (interface specification, Registers)"

[[allow]]
what   = "unread_input"
names  = ["s_axis_tlast"]
reason = "a window is always 512 beats and every beat inside it is a sample whatever tlast holds, so the capture counts beats and never reads tlast (interface specification, Sample stream)"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "hresetn"]
modes  = ["func", "lanes_off"]
reason = "each reset asserts at once and is released through a two-flop synchronizer of its own clock"

[[crossing]]
scheme = "other"
from   = ["dsp_rst_n", "hresetn"]
modes  = ["scan_shift", "mbist"]
reason = "in test mode the pins reset the flops directly, past the synchronizers, and the tester releases them between clock edges"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is held for a whole test and is low throughout functional use"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.req_hclk", "u_ahb.ack_dsp", "u_regs.irq_dsp"]
reason = "the AHB request and its acknowledge are four-phase levels, and the interrupt a level, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.held_addr", "u_ahb.held_write", "u_ahb.held_wdata"]
reason = "the request's address, direction and data are held in hclk from the request until the synchronized acknowledge returns, and load only while the hclk reset is released, so a request that this reset cuts is issued with its own fields or not at all"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.rsp_error_held", "u_ahb.rsp_rdata_held"]
reason = "the response is held in dsp_clk while the synchronized request stays high"

# ============================================================================
# Decks
# ============================================================================

# The extra rules run on one core over the whole strip and took over half
# an hour on their first deck alone; they are left out, as at a release of
# a block this size.
[decks]
extra_rules = false

# ============================================================================
# Power
# ============================================================================

# Six taps per rail on TopMetal2, evenly along the strip, on the trunk of
# each rail nearest the middle of its height
[power]
# Power and drop are taken over the heaviest load: all lanes in the first
# stage of an inverse pass while a window arrives (bench workload run).
from_ns = "power_heavy_start_ns"
to_ns   = "power_heavy_end_ns"
# The sources below are generated by make power-sources from the top's grid.
sources.VDD     = [["TopMetal2", 453.00, 475.18], ["TopMetal2", 1360.00, 475.18], ["TopMetal2", 2267.00, 475.18], ["TopMetal2", 3173.00, 475.18], ["TopMetal2", 4080.00, 475.18], ["TopMetal2", 4987.00, 475.18]]
sources.VDD_SW  = [["TopMetal2", 453.00, 550.18], ["TopMetal2", 1360.00, 550.18], ["TopMetal2", 2267.00, 550.18], ["TopMetal2", 3173.00, 550.18], ["TopMetal2", 4080.00, 550.18], ["TopMetal2", 4987.00, 550.18]]
sources.VSS     = [["TopMetal2", 453.00, 512.68], ["TopMetal2", 1360.00, 512.68], ["TopMetal2", 2267.00, 512.68], ["TopMetal2", 3173.00, 512.68], ["TopMetal2", 4080.00, 512.68], ["TopMetal2", 4987.00, 512.68]]

# ============================================================================
# Faults
# ============================================================================

# The own checks each run once on a copy with one defect planted. Netlists
# are written again from the routed DEF, because a copy of the project
# carries no sign-off run folder.

# VDD tap missing
[[fault]]
name    = "vdd_tap_missing"
build   = "python3 tests/faults/layout_edit.py drop-tap signoff/stawell_common.toml VDD 2"
command = "LEVEL=stawell CHECK_STAGE=floorplan CHECK_DEF=build/stawell/3_grid.def LANE_VIEWS=build/stawell_lane openroad -no_init -exit scripts/check_floorplan.tcl"
needs   = ["build/stawell/3_grid.def"]
says    = "VDD has 5 taps on TopMetal2"

# Scan enable open at one flop
[[fault]]
name    = "top_scan_enable_open"
build   = "sh tests/faults/netlists.sh stawell_lane stawell && python3 tests/faults/netlist_edit.py build/faults/stawell.v tie 'u_table.g_entry[4].entry_expired$_DFFE_PP0P_' SCE 0"
command = "sh tests/faults/netlists.sh stawell_lane stawell && make --no-print-directory sim-scan-top CHECK_DIR=build/faults/checks LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell.v"
needs   = ["build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "SCAN FAIL"

# Broadcast stage missing
[[fault]]
name    = "template_stage_missing"
build   = "sh tests/faults/netlists.sh stawell_lane stawell && python3 tests/faults/netlist_edit.py build/faults/stawell.v skip-stage u_lane3 'tpl_data[5]'"
command = "sh tests/faults/netlists.sh stawell_lane stawell && make --no-print-directory check-template LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell.v"
needs   = ["build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "u_lane3: paths from the memories to tpl_data pass [2, 3] flops"

# Clamp removed
[[fault]]
name    = "clamp_removed"
build   = "sh tests/faults/netlists.sh stawell_lane stawell && python3 tests/faults/netlist_edit.py build/faults/stawell.v unclamp 'u_port1.u_clamp.g_bit[36].u_and'"
command = "sh tests/faults/netlists.sh stawell_lane stawell && make --no-print-directory check-isolation LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell.v"
needs   = ["build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "u_lane1: 42 clamps, bits [36] missing"

# BIST fail flag stuck
[[fault]]
name    = "bist_fail_stuck"
build   = "sh tests/faults/netlists.sh stawell_lane stawell && python3 tests/faults/netlist_edit.py build/faults/stawell_lane.v stuck 'bist_fail[0]' 0"
command = "sh tests/faults/netlists.sh stawell_lane stawell && make --no-print-directory check-mbist CHECK_DIR=build/faults/checks LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell.v"
needs   = ["build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "expected fail bits"

# Control output without reset
# The simulator reports an unknown port as ERROR, which the recipe's summary
# leaves out, so the command prints the first such lines itself.
[[fault]]
name    = "hresp_without_reset"
patch   = "tests/faults/hresp_without_reset.patch"
command = "make --no-print-directory sim-xcheck SIM_DIR=build/faults/bench || { grep -m 2 '^ERROR' build/faults/bench/logs/xcheck.log; false; }"
says    = "ahb_hresp x"

# Lane output unclamped
[[fault]]
name    = "peak_valid_unclamped"
build   = "sh tests/faults/netlists.sh stawell_lane stawell && python3 tests/faults/netlist_edit.py build/faults/stawell.v unclamp 'u_port2.u_clamp.g_bit[1].u_and'"
command = "sh tests/faults/netlists.sh stawell_lane stawell && make --no-print-directory check-power-cycle CHECK_DIR=build/faults/checks LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell.v"
needs   = ["build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "POWER FAIL: unknown values reached the top"

# Isolation sense inverted in the power intent
[[fault]]
name    = "isolation_sense_low"
build   = "sh tests/faults/netlists.sh stawell_lane stawell && sed -i 's/-isolation_sense high/-isolation_sense low/' constraints/stawell.upf"
command = "sh tests/faults/netlists.sh stawell_lane stawell && make --no-print-directory check-upf CHECK_DIR=build/faults/checks LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell.v"
needs   = ["build/stawell/9_eco.odb", "build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "isolation off as read"

# Broken via on a broadcast wire
# Flat timing reads the netlists and parasitics of the sign-off folders, so
# the command makes them from the routed DEF and the flow's own slow
# extraction, and times the functional mode at the slow corner alone. The
# open via is a resistance 100,000 times that of the net's wires; on run
# 17's layout 100 times left the path 0.4 ns inside the period.
[[fault]]
name    = "template_via_broken"
build   = "python3 tests/faults/layout_edit.py resistance build/stawell/extracted_slow_slow.spef 'u_lane3:tpl_data[23]' 100000"
command = "sh tests/faults/flat_inputs.sh && make --no-print-directory CHECK_DIR=build/faults/checks TOP_SIGNOFF=build/faults/flat/stawell LANE_SIGNOFF=build/faults/flat/stawell_lane build/faults/checks/flat/func_slow/slack.txt && python3 scripts/flat_summary.py build/faults/checks/flat --modes func --corners slow"
needs   = ["build/stawell/extracted_slow_slow.spef", "build/stawell/final.def", "build/stawell_lane/extracted_slow_slow.spef", "build/stawell_lane/final.def"]
says    = "FAULT: func slow: setup"

# Resistive clock leaf net
# The clock check reads the same sign-off folders as flat timing, so the
# command makes them in the same way and checks the functional mode at the
# slow corner alone. The leaf net of one dispatch register gets 300 times
# its resistance. On release 1.1's layout that took all six flops of the
# leaf past the limit, where 100 times left two of them under it, and on
# run 36's layout it takes eight pins to 1.0 ns.
[[fault]]
name    = "clock_leaf_resistive"
build   = "python3 tests/faults/layout_edit.py resistance build/stawell/extracted_slow_slow.spef 'u_dispatch.best_deadline[17]$_DFFE_PP0P_:CLK' 300"
command = "sh tests/faults/flat_inputs.sh && make --no-print-directory CHECK_DIR=build/faults/checks TOP_SIGNOFF=build/faults/flat/stawell LANE_SIGNOFF=build/faults/flat/stawell_lane build/faults/checks/clock/func_slow/slew.txt && python3 scripts/clock_summary.py build/faults/checks/clock --modes func --corners slow"
needs   = ["build/stawell/extracted_slow_slow.spef", "build/stawell/final.def", "build/stawell_lane/extracted_slow_slow.spef", "build/stawell_lane/final.def"]
says    = "pins over the clock path transition limit"

# VDD fed from its west tap alone
# The IR check is run on the heavy window at the top only. A VDD rail fed
# from its middle tap alone stays within the limit, so the west end is kept.
[[fault]]
name    = "vdd_fed_from_one_end"
build   = "python3 tests/faults/layout_edit.py drop-tap signoff/stawell_common.toml VDD 1 2 3 4 5"
command = "sh tests/faults/ir_top_window.sh heavy && python3 scripts/ir_combined.py --top-window heavy=build/faults/checks/power/heavy/top"
needs   = ["build/stawell/extracted_typ_typ.spef", "build/stawell/final.def", "build/stawell_lane/final.def"]
says    = "FAULT: heavy VDD"

# Output pin moved along the south edge
# The last pin on the edge moves three tracks, so only its position and
# shape differ from release 1.3's table, not the order of the others.
[[fault]]
name    = "est_valid_pin_moved"
build   = "python3 tests/faults/lef_edit.py move build/stawell/views/stawell.lef m_est_valid 3 --tech $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
command = "make --no-print-directory check-pins"
needs   = ["build/stawell/views/stawell.lef"]
says    = "m_est_valid: position 2889.600 in release 1.3, 2891.040 here"

# Floating gate on a large plate in the top's GDS
# Taking out the 496 diodes beside the lanes' pins no longer plants a
# defect: on the 125 MHz layout the strict deck finds no gate over its
# ratio without them. An inverter whose input sits on 1,500 um2 of Metal1
# alone, north of the rows where that layer is empty, is a real antenna.
[[fault]]
name    = "antenna_floating_gate"
build   = "python3 tests/faults/gds_edit.py build/stawell/final.gds build/stawell/final.gds sg13g2_inv_1 --floating-gate 4000 990"
command = "make --no-print-directory CHECK_DIR=build/faults/checks build/faults/checks/antenna/stawell.txt"
needs   = ["build/stawell/final.gds"]
says    = "ANTENNA FAIL stawell"

# Spare module missing
# One module of the hub channels leaves the routed DEF, which the spare map
# check reads as found.
[[fault]]
name    = "top_spare_module_missing"
build   = "python3 scripts/spare_map.py drop-module build/stawell/final.def build/stawell/final.def spare_hub_channel_05"
command = "make --no-print-directory check-spares-top"
needs   = ["build/stawell/final.def", "build/stawell/3_spares.def"]
says    = "SPARE MAP FAIL stawell: 1 missing module, 1 missing against base"
