# ============================================================================
# classes_placed.tcl : path classes of the placed database
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/5_place.odb
read_modes
wire_values
estimate_parasitics -placement

set class_report $results/5_place_classes.txt
source $flow_dir/path_classes.tcl
