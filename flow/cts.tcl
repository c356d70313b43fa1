# ============================================================================
# cts.tcl : clock trees, scan enable tree and repair at both corners
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/5_place.odb
read_modes $timing_corners
wire_values
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# ============================================================================
# Clock trees
# ============================================================================

# The kit's fanout limit of 8 holds on clock nets too, so no leaf cluster
# may have more sinks than that.
set_cts_config -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
clock_tree_synthesis -max_skew $clock_max_skew -apply_ndr none
set_propagated_clock [all_clocks]

# ============================================================================
# Repair
# ============================================================================

# Port budgets follow the tree from here on.
reread_modes
estimate_parasitics -placement

repair_design -case_ports -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
estimate_parasitics -placement
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# ============================================================================
# Reports
# ============================================================================

estimate_parasitics -placement
report_design_area
report_scenes
report_tns -digits 3
report_tns -min -digits 3
report_clock_skew -digits 3
report_clock_latency -digits 3
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/6_cts_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $results/6_cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/6_cts_electrical.txt

write_db  $results/6_cts.odb
write_def $results/6_cts.def
