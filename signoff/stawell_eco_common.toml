# ============================================================================
# stawell_eco_common.toml : settings of the level floor ECO top
# ============================================================================

# Included by signoff/stawell_eco.toml (115 MHz) and
# signoff/stawell_eco_125.toml (125 MHz), which add the limits, the design
# file, the modes with their grade, and the lane partition with its
# sign-off run. Both sign off the same ECO layout.

# The ECO's build folder; -D eco=FOLDER points a run at another copy.
[vars]
eco = "build/stawell_eco"

[files]
synth = "$eco/synth.v"
def   = "$eco/final.def"
gds   = "$eco/final.gds"

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# ============================================================================
# Frozen layout
# ============================================================================

# The six spare flops that hold LEVEL_FLOOR take the names of the patched
# synthesis's floor register (build/stawell_eco/renames.tsv), so the
# comparison sees each as a cell removed and one added, with the base's
# master, place, orientation and clock leaf. The names follow the spare
# mapping, and must be listed again whenever it changes.
[frozen]
start  = "build/stawell/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_spine_west_02_flop1", "spare_spine_west_01_flop1", "spare_spine_west_02_flop0",
          "spare_north_02_flop1", "spare_spine_west_03_flop0", "spare_spine_west_03_flop1",
          "u_floor.floor[0]$_DFFE_PP0P_", "u_floor.floor[1]$_DFFE_PP0P_", "u_floor.floor[2]$_DFFE_PP0P_",
          "u_floor.floor[3]$_DFFE_PP0P_", "u_floor.floor[4]$_DFFE_PP0P_", "u_floor.floor[5]$_DFFE_PP0P_"]
reason = "the six spare flops used for LEVEL_FLOOR are renamed to the patched synthesis's u_floor.floor register so that equivalence maps them by name; an instance name is on no mask, and each keeps the master, place, orientation and clock leaf of its spare"

# Metal-only targets (specification, section 14.5)

# The six renamed flops count once as removed and once as added, although
# no cell changes, so those two figures are held at exactly six.
[[goal]]
figure = "cells_added"
min    = 6
max    = 6

[[goal]]
figure = "cells_removed"
min    = 6
max    = 6

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The ECO routes 154 nets again, and the router moves wires of the
# neighbours that they cross, which gave 411 changed nets against the base.
# A figure past this bound means that the change spread beyond its own
# nets.
[[goal]]
figure = "nets_rerouted"
max    = 500

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the base's first placement, and the ECO keeps those chains, the spare flops that it uses included"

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

# The floor register and the weak compare lie within dsp_clk, fed from the
# AHB slave's dsp_clk request registers and the FIFO's write data, so the
# crossings are the base top's.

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
reason = "the request's address and data are held in hclk until the synchronized acknowledge returns"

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

# The ECO leaves the grid as it was, so the taps are the base top's, six
# per rail on the TopMetal2 trunk nearest the middle of its height.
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

# The own checks each run once on a copy with one defect planted, as in the
# base top's configuration, but on the ECO's routed DEF, GDS, database and
# extraction. Netlists are written again from the routed DEFs, because a
# copy of the project carries no sign-off run folder. Runs of the testbench
# take the patched copy in build/eco/src. The files over 1 MB that a fault
# reads are listed as its needs, since the copy leaves them out once the
# project passes 3 GB.

# VDD tap missing
# The floorplan check reads the taps of the base top's configuration, so
# the command puts this one in its place in the copy.
[[fault]]
name    = "vdd_tap_missing"
build   = "python3 tests/faults/layout_edit.py drop-tap signoff/stawell_eco_common.toml VDD 2"
command = "cp signoff/stawell_eco_common.toml signoff/stawell_common.toml && LEVEL=stawell CHECK_STAGE=floorplan CHECK_DEF=$eco/final.def LANE_VIEWS=build/stawell_lane openroad -no_init -exit scripts/check_floorplan.tcl"
needs   = ["$eco/final.def"]
says    = "VDD has 5 taps on TopMetal2"

# Scan enable open at one flop
[[fault]]
name    = "top_scan_enable_open"
build   = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && python3 tests/faults/netlist_edit.py build/faults/stawell_eco.v tie 'u_table.g_entry[4].entry_expired$_DFFE_PP0P_' SCE 0"
command = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && make --no-print-directory sim-scan-top CHECK_DIR=build/faults/checks CHECK_BENCH=build/eco/src/tb LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell_eco.v"
needs   = ["$eco/final.def", "build/stawell_lane/final.def"]
says    = "SCAN FAIL"

# Broadcast stage missing
[[fault]]
name    = "template_stage_missing"
build   = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && python3 tests/faults/netlist_edit.py build/faults/stawell_eco.v skip-stage u_lane3 'tpl_data[5]'"
command = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && make --no-print-directory check-template LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell_eco.v"
needs   = ["$eco/final.def", "build/stawell_lane/final.def"]
says    = "u_lane3: paths from the memories to tpl_data pass [2, 3] flops"

# Clamp removed
[[fault]]
name    = "clamp_removed"
build   = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && python3 tests/faults/netlist_edit.py build/faults/stawell_eco.v unclamp 'u_port1.u_clamp.g_bit[36].u_and'"
command = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && make --no-print-directory check-isolation LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell_eco.v"
needs   = ["$eco/final.def", "build/stawell_lane/final.def"]
says    = "u_lane1: 42 clamps, bits [36] missing"

# BIST fail flag stuck
[[fault]]
name    = "bist_fail_stuck"
build   = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && python3 tests/faults/netlist_edit.py build/faults/stawell_lane.v stuck 'bist_fail[0]' 0"
command = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && make --no-print-directory check-mbist CHECK_DIR=build/faults/checks CHECK_BENCH=build/eco/src/tb CHECK_RTL=build/eco/src/rtl LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell_eco.v"
needs   = ["$eco/final.def", "build/stawell_lane/final.def"]
says    = "expected fail bits"

# Control output without reset
# The defect goes into the frozen RTL, and the patched copy is made again
# from it, as any change of the frozen sources reaches the ECO. The
# simulator reports an unknown port as ERROR, which the recipe's summary
# leaves out, so the command prints the first such lines itself.
[[fault]]
name    = "hresp_without_reset"
patch   = "tests/faults/hresp_without_reset.patch"
build   = "make --no-print-directory eco-src"
command = "make --no-print-directory sim-xcheck-eco SIM_DIR=build/faults/bench || { grep -m 2 '^ERROR' build/faults/bench/logs/xcheck.log; false; }"
says    = "ahb_hresp x"

# Lane output unclamped
[[fault]]
name    = "peak_valid_unclamped"
build   = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && python3 tests/faults/netlist_edit.py build/faults/stawell_eco.v unclamp 'u_port2.u_clamp.g_bit[1].u_and'"
command = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && make --no-print-directory check-power-cycle CHECK_DIR=build/faults/checks CHECK_BENCH=build/eco/src/tb CHECK_RTL=build/eco/src/rtl LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell_eco.v"
needs   = ["$eco/final.def", "build/stawell_lane/final.def"]
says    = "POWER FAIL: unknown values reached the top"

# Isolation sense inverted in the power intent
# The power intent is read onto the ECO's routed database.
[[fault]]
name    = "isolation_sense_low"
build   = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && sed -i 's/-isolation_sense high/-isolation_sense low/' constraints/stawell.upf"
command = "sh tests/faults/netlists.sh stawell_lane stawell_eco=$eco && make --no-print-directory check-upf CHECK_DIR=build/faults/checks UPF_DB=$eco/9_eco.odb UPF_REGISTERS=$eco/registers.tsv LANE_FINAL=build/faults/stawell_lane.v TOP_FINAL=build/faults/stawell_eco.v"
needs   = ["$eco/9_eco.odb", "$eco/final.def", "build/stawell_lane/final.def"]
says    = "isolation off as read"

# Broken via on a broadcast wire
# Flat timing reads the netlists and parasitics of the sign-off folders, so
# the command makes them from the routed DEFs and the flow's own slow
# extraction, and times the functional mode at the slow corner alone, with
# the ECO's two-cycle paths. The open via is a resistance 100,000 times
# that of the net's wires, as on the base top; the ECO leaves the broadcast
# wires as they were.
[[fault]]
name    = "template_via_broken"
build   = "python3 tests/faults/layout_edit.py resistance $eco/extracted_slow_slow.spef 'u_lane3:tpl_data[23]' 100000"
command = "sh tests/faults/flat_inputs.sh stawell_lane stawell_eco=$eco && make --no-print-directory CHECK_DIR=build/faults/checks TOP_SIGNOFF=build/faults/flat/stawell_eco LANE_SIGNOFF=build/faults/flat/stawell_lane EXTRA_SDC=constraints/level_floor_eco.sdc build/faults/checks/flat/func_slow/slack.txt && python3 scripts/flat_summary.py build/faults/checks/flat --modes func --corners slow"
needs   = ["$eco/extracted_slow_slow.spef", "$eco/final.def", "build/stawell_lane/extracted_slow_slow.spef", "build/stawell_lane/final.def"]
says    = "FAULT: func slow: setup"

# Resistive clock leaf net
# The clock check reads the same sign-off folders as flat timing. The leaf
# net of one dispatch register gets 300 times its resistance, as on the
# base top, whose clock tree the ECO keeps.
[[fault]]
name    = "clock_leaf_resistive"
build   = "python3 tests/faults/layout_edit.py resistance $eco/extracted_slow_slow.spef 'u_dispatch.best_deadline[17]$_DFFE_PP0P_:CLK' 300"
command = "sh tests/faults/flat_inputs.sh stawell_lane stawell_eco=$eco && make --no-print-directory CHECK_DIR=build/faults/checks TOP_SIGNOFF=build/faults/flat/stawell_eco LANE_SIGNOFF=build/faults/flat/stawell_lane build/faults/checks/clock/func_slow/slew.txt && python3 scripts/clock_summary.py build/faults/checks/clock --modes func --corners slow"
needs   = ["$eco/extracted_slow_slow.spef", "$eco/final.def", "build/stawell_lane/extracted_slow_slow.spef", "build/stawell_lane/final.def"]
says    = "pins over the clock path transition limit"

# VDD fed from its west tap alone
# The IR check is run on the heavy window at the top only, with the taps of
# this configuration and the workload on the ECO's netlist.
[[fault]]
name    = "vdd_fed_from_one_end"
build   = "python3 tests/faults/layout_edit.py drop-tap signoff/stawell_eco_common.toml VDD 1 2 3 4 5"
command = "sh tests/faults/ir_top_window.sh heavy stawell_eco=$eco && python3 scripts/ir_combined.py --top-window heavy=build/faults/checks/power/heavy/top"
needs   = ["$eco/extracted_typ_typ.spef", "$eco/final.def", "build/stawell_lane/final.def"]
says    = "FAULT: heavy VDD"

# Output pin moved along the south edge
# The ECO's abstract is written from its own database, and its pins must
# still be release 1.3's.
[[fault]]
name    = "est_valid_pin_moved"
build   = "python3 tests/faults/lef_edit.py move $eco/views/stawell.lef m_est_valid 3 --tech $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
command = "make --no-print-directory check-pins PINS_LEF=$eco/views/stawell.lef"
needs   = ["$eco/views/stawell.lef"]
says    = "m_est_valid: position 2889.600 in release 1.3, 2891.040 here"

# Floating gate on a large plate in the ECO's GDS
# The same inverter on 1,500 um2 of Metal1 as on the base top, north of the
# rows where that layer is empty.
[[fault]]
name    = "antenna_floating_gate"
build   = "python3 tests/faults/gds_edit.py $eco/final.gds $eco/final.gds sg13g2_inv_1 --floating-gate 4000 990"
command = "make --no-print-directory CHECK_DIR=build/faults/checks ANTENNA_GDS_stawell=$eco/final.gds build/faults/checks/antenna/stawell.txt"
needs   = ["$eco/final.gds"]
says    = "ANTENNA FAIL stawell"

# Spare module missing
# A free module of the east spine leaves the ECO's DEF. The used spares,
# the six renamed flops among them, come from the ECO's own list.
[[fault]]
name    = "eco_spare_module_missing"
build   = "python3 scripts/spare_map.py drop-module $eco/final.def $eco/final.def spare_spine_east_01"
command = "make --no-print-directory check-spares-top SPARES_TOP_DEF=$eco/final.def SPARES_TOP_USED=$eco/spares_used.txt SPARES_TOP_BASE=build/stawell/final.def"
needs   = ["$eco/final.def", "build/stawell/final.def"]
says    = "SPARE MAP FAIL stawell: 1 missing module, 1 missing against base"

# Base cell moved in the ECO's DEF
# A logic flop of the descriptor table moves one site along its row; the
# GDS is left as built.
[[fault]]
name    = "base_cell_moved"
build   = "mkdir -p build/faults && python3 scripts/metal_only.py move-cell $eco/final.def build/faults/moved.def 'u_table.g_entry[4].entry_expired$_DFFE_PP0P_' && mv build/faults/moved.def $eco/final.def"
command = "make --no-print-directory check-metal-only"
needs   = ["$eco/final.def", "$eco/final.gds", "build/stawell/final.def", "build/stawell/final.gds"]
says    = "METAL ONLY FAIL: 1 DEF differences"

# Active area added in the ECO's GDS
# A 0.2 um box of Activ lands in the top cell, a change below Metal1 that
# no metal-only ECO may make.
[[fault]]
name    = "active_shape_added"
build   = "mkdir -p build/faults && python3 scripts/metal_only.py add-shape $eco/final.gds build/faults/shape.gds Activ.drawing && mv build/faults/shape.gds $eco/final.gds"
command = "make --no-print-directory check-metal-only"
needs   = ["$eco/final.def", "$eco/final.gds", "build/stawell/final.def", "build/stawell/final.gds"]
says    = "METAL ONLY FAIL: 1 GDS differences"

# Two floor bits swapped in the ECO's netlist
# The write data of floor bits 1 and 2 trade places at their flops, which
# the ECO's proof against the patched RTL must find. It names the two
# points that differ and, finding no proof, ends without a verdict of
# equivalence, which fails the check. The synthesis stages that guide the
# search are listed as needs.
[[fault]]
name    = "floor_bits_swapped"
build   = "sh tests/faults/netlists.sh stawell_eco=$eco && python3 tests/faults/netlist_edit.py build/faults/stawell_eco.v swap 'u_floor.floor[1]$_DFFE_PP0P_' 'u_floor.floor[2]$_DFFE_PP0P_' D"
command = "sh tests/faults/netlists.sh stawell_eco=$eco && make --no-print-directory check-equivalence-eco ECO_FINAL=build/faults/stawell_eco.v ECO_CHECK_DIR=build/faults/checks/eco"
needs   = ["$eco/final.def", "$eco/synth.v", "$eco/stages/adders.v", "$eco/stages/cells.v", "$eco/stages/clean.v", "$eco/stages/filled.v", "$eco/stages/gathered.v", "$eco/stages/joined.v", "$eco/stages/mapped.v", "$eco/stages/merged.v", "$eco/stages/picked.v", "$eco/stages/sized.v", "$eco/stages/sums.v", "$eco/stages/swept.v", "$eco/stages/tidied.v"]
says    = "points that differ"
