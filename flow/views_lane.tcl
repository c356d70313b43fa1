# ============================================================================
# views_lane.tcl : lane abstract and timing view of one corner
# ============================================================================

# Each corner's view is written in a session of its own, since a session
# with several corners gives every view the slow clock-to-output. The
# constraints are read without port drivers (SDC_NO_DRIVERS=1), which the
# model would otherwise count into every arc.

source [file dirname [info script]]/common.tcl

read_db $results/9_eco.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
wire_values
set_extraction_rules_file $platform/rcx_patterns.rules
extracted_parasitics

report_clock_latency -digits 3
write_timing_model -library_name stawell_lane_$corner -cell_name stawell_lane $results/stawell_lane_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/stawell_lane.lef
}
