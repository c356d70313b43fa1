# ============================================================================
# gplace.tcl : first global placement and scan stitching
# ============================================================================

source [file dirname [info script]]/common.tcl

read_db $results/3_spares.odb
read_sdc constraints/$level.sdc
wire_values
set_dont_use $dont_use_cells
routing_layers

# Buffers that synthesis chose before the cells had places
remove_buffers

global_placement -density $place_density -skip_io

source $flow_dir/scan_stitch.tcl
global_connect

write_db $results/4_gplace.odb
