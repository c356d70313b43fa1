# ============================================================================
# stawell_lane.tcl : layout settings of the lane partition
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set core_utilization  0.52
set core_margin       3.36
set die_height_max    950.0

# The outline stays release 1.3's (190 rows), so that the top and its
# abstract are unchanged. Sized from the 125 MHz netlist at 52%, the core
# was rounded up to 191 rows; in 190 it starts at 52.0%.
set core_rows         190
set macro_halo        10.0
set macro_master      RM_IHPSG13_1P_512x32_c2_bm_bist

# Macros by instance, with the corner they stand in and the way their pins
# face (R0 has the pins on the south edge, MX on the north edge).
#                 corner      orientation
set macro_places {
  u_held         {north_west  R0}
  u_work0        {north_east  R0}
  u_work1        {south_west  MX}
}

# Pins on the east half of the south edge, west to east by interface.
set pin_layer         Metal4
set pin_spacing       2.0
set pin_groups {
  test      {test_mode scan_en scan_in* scan_out*}
  bist      {bist_start bist_done bist_fail*}
  control   {ctl_start ctl_op* ctl_cand* ctl_half ctl_done}
  clock     {dsp_clk rst_n}
  capture   {cap_valid cap_data*}
  template  {tpl_valid tpl_data*}
  peaks     {pk_valid pk_last pk_data*}
}

# ============================================================================
# Routing layers
# ============================================================================

set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Clock nets above the leaves, and their estimates in kohm and pF per um,
# as extracted on the routed trunk at the slow corner
set clock_routing_layers Metal4-TopMetal1
set clock_wire_rc        {7.8e-4 2.0e-4}
set max_supply_layer  TopMetal1

# ============================================================================
# Power grid
# ============================================================================

# TopMetal1 straps carry VDD and VSS north to south and are the block's
# supply pins; Metal5 stripes over each SRAM cross its Metal4 supply pins.
set strap_width       4.0
set strap_pitch       75.6
set strap_offset      20.0
set macro_stripe_width  2.0
set macro_stripe_pitch  10.0

# ============================================================================
# Scan
# ============================================================================

set scan_chains       4
set scan_enable       scan_en
set scan_ports        {scan_in scan_out}
set scan_last_exclude {*.meta$*}

# ============================================================================
# Placement
# ============================================================================

# Modes that placement and repair time together, the main one first
set timing_modes      {func scan_shift mbist}

set place_density     0.60

# ============================================================================
# Clock tree and repair
# ============================================================================

# Both corners are repaired together. The repair and sign-off extract the
# same wires, so the hold margin only covers what detailed routing adds
# after each estimate. The SRAMs' clocks run ahead of their registers by
# sram_clock_advance at the fast corner.
set timing_corners          {slow fast}
set clock_cluster_size      8
set clock_cluster_diameter  250.0
set clock_max_skew          0.10
set clock_cells             {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell         sg13g2_buf_16
set clock_leaf_cell         sg13g2_buf_8
set clock_gate_cell         sg13g2_slgcp_1
set clock_gate_slew_aim     0.225
set hold_margin             0.03
set sram_clock_advance      0.20
set sram_hold_aim           0.10
set setup_margin            0.0
set slew_margin             0
set cap_margin              0

# ============================================================================
# Routing
# ============================================================================

# Share of each layer's tracks held back at global routing
#                     share
set routing_adjustments {
  Metal2              0.65
  Metal3              0.50
  Metal4              0.15
  Metal5              0.15
  TopMetal1           0.15
}

# ============================================================================
# Spare cells
# ============================================================================

# Spare modules take spare_share of the level's cells, on a grid with a
# module within spare_distance um of every row.
set spare_share          0.01
set spare_distance       200.0
set spare_clock          dsp_clk
set spare_module_regions {}
