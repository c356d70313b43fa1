# ============================================================================
# stawell.tcl : layout settings of the top level
# ============================================================================

# ============================================================================
# Floorplan
# ============================================================================

set core_margin       20.0
set macro_halo        10.0
set row_min_width     40.0
set lane_master       stawell_lane
set sram_master       RM_IHPSG13_1P_512x64_c2_bm_bist

# The spine runs under the lanes, which stand in a row with the hub at the
# centre of the strip.
set spine_height      130.0
set north_margin      40.0
set lane_channel      30.0
set hub_width         1840.0

#                 orientation
set lanes_west {
  u_lane0        R0
  u_lane1        R0
}
set lanes_east {
  u_lane2        MY
  u_lane3        MY
}

# Hub columns from west to east: an SRAM with the side its pins face
# (R90 turns them east, R270 west), or a space in um. The pairs face each
# other across a common channel, and template 2 faces one of its own.
set hub_columns {
  {u_cap0  east}
  {100.0}
  {u_cap1  west}
  {20.0}
  {u_tpl0  east}
  {100.0}
  {u_tpl1  west}
  {20.0}
  {u_tpl2  east}
  {100.0}
  {20.0}
  {u_cap2  east}
  {100.0}
  {u_cap3  west}
}

# Pins at the positions of release 1.3's abstract
set pin_table         tests/cases/release_1.3_pins.tsv

# Pins by interface, which the floorplan check holds to their edges
set stream_pins       {s_axis_tdata* s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tid*}
set estimate_pins     {m_est_data* m_est_valid m_est_ready}
set clock_pins        {dsp_clk dsp_rst_n}
set ahb_pins          {hclk hresetn ahb_* irq}
set test_pins         {test_mode scan_en scan_in* scan_out*}

# ============================================================================
# Routing layers
# ============================================================================

set min_routing_layer Metal2
set max_routing_layer TopMetal1

# Clock nets above the leaves, and their estimates in kohm and pF per um,
# as extracted on the routed trunk at the slow corner
set clock_routing_layers Metal4-TopMetal1
set clock_wire_rc        {7.8e-4 2.0e-4}
set max_supply_layer  TopMetal2

# ============================================================================
# Power grid
# ============================================================================

# TopMetal1 straps feed the top's own cells; over each hub SRAM narrower
# straps cross its turned Metal4 supply pins.
set strap_width         4.0
set strap_pitch         75.6
set strap_offset        20.0
set sram_strap_width    2.0
set sram_strap_pitch    10.0

# TopMetal2 trunks along the whole strip: VSS every half pitch, with VDD_SW
# and VDD between them in turn, so that each supply has a trunk every
# trunk_pitch over the lanes and the hub.
set trunk_width         10.0
set trunk_pitch         150.0
set trunk_offset        40.0

# Six taps per rail, spread evenly along the strip
set tap_count           6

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
set timing_modes      {func lanes_off scan_shift mbist}

set place_density     0.60

# Buses across the strip get a repeater at least every repeater_spacing.
set repeater_cell     sg13g2_buf_4
set repeater_spacing  800.0

# Clamp enable tree: trunk cells along the spine at most iso_trunk_spacing
# apart, a driver at each lane's clamps, and leaves of iso_leaf_loads
set iso_trunk_cell    sg13g2_buf_16
set iso_lane_cell     sg13g2_buf_8
set iso_leaf_cell     sg13g2_buf_4
set iso_leaf_loads    8
set iso_trunk_spacing 800.0
set iso_trunk_offset  60.0
set iso_leaf_offset   15.0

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
set clock_max_skew          0.15
set clock_cells             {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_cell         sg13g2_buf_16
set clock_leaf_cell         sg13g2_buf_4
set clock_gate_cell         sg13g2_slgcp_1
set clock_gate_slew_aim     0.225

# Clock trunk
# dsp_clk drops from its port to the spine and runs along it to a driver
# between each side's lane pins. Each lane pin hangs on a tap of its own.
set trunk_clock             dsp_clk
set clock_trunk_cell        sg13g2_buf_16
set clock_trunk_spacing     900.0
set clock_trunk_offset      25.0
set lane_tap_cell           sg13g2_buf_8
set lane_tap_offset         12.0

set hold_margin             0.03
set sram_clock_advance      0.20
set sram_hold_aim           0.10

# Sign-off extracts with 12% more capacitance than the flow and read the
# lane's worst path 0.37 ns later than the flow did, so setup repair at the
# top keeps that much in hand.
set setup_margin            0.40

# Long nets across the strip left weak gates driving 160 to 280 fF with
# slews over 2 ns, which sign-off read 0.6 ns later than the flow. Repair
# keeps slew and load well under the kit's limits to avoid that.
set slew_margin             40
set cap_margin              20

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

# The lane's abstract states no antenna areas.
set block_diode_master  sg13g2_antennanp

# ============================================================================
# Spare cells
# ============================================================================

# Spare modules take spare_share of the level's cells, spread over the
# regions by their cells, with a module within spare_distance um of every
# row. The AHB slave's cells count as a region of their own.
set spare_share          0.02
set spare_distance       300.0
set spare_clock          dsp_clk
set spare_module_regions {ahb u_ahb.*}
