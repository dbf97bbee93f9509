# OUTLINE
set design rop_top
set site_width 0.48
set row_height 3.78
set die_width 7040.0
set band_height 600.0
set north_strip 10.0

# PARTITIONS
set partition_master rop_partition
set partition_first_x 10.0
set partition_pitch 1760.0

# LANE FIFOS
set fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set fifo_gap 40.0
set fifo_centre_gap 160.0
set fifo_south_gap 30.0
set fifo_halo 10.0
set lane_pin_span 60.0

# BAND STRAPS
set strap_channel_margin 60.0
set strap_pair_margin 10.0

# PARTITION PIN CHANNELS
set pin_channel_depth 60.0

# AXI CLOCK SOURCE
set axi_clock_x 600.0
set axi_clock_y 400.0
set axi_clock_patterns {u_clock_divider.* u_clock_mux.*}

# CLOCK SINKS
set clock_gate_master sg13g2_slgcp_1
set divider_pattern "u_clock_divider.*"
set clock_mux_pattern "u_clock_mux.*"

# CLOCK TRUNK
# The trunk and its branches run this far below the band's north edge, clear of the partitions'
# pin channels, where the taps crowded the routes.
set clock_trunk_depth 100.0

# PINS
set drain_pin_layer Metal4
set drain_buffer_cell sg13g2_buf_2

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_pin_layer TopMetal2

# SCAN
set scan_chains 8
set scan_lockup_master sg13g2_dllrq_1
set scan_sync_pattern "*sync*"

# PLACEMENT
set place_density 0.45
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set port_buffer_cell sg13g2_buf_4  ;# on every port but the drain ports and the clock

# SPARE CELLS
# About 1% of the top's cells, in clusters on a grid over the band above the lane FIFOs, and three
# at the lane pins: west of the first FIFO, in the gap at the centre and east of the last.
set spare_row_width 25.0
set spare_kinds {
  logic {sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand4_1 sg13g2_nor4_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
  logic_flop {sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand4_1 sg13g2_nor4_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
}
set spare_clusters {}
set spare_index 0
foreach y {200 420} {
  for {set column 0} {$column < 15} {incr column} {
    set x [expr {220 + 470 * $column}]
    if {$x < 1400} {
      set area west
    } elseif {$x < 2900} {
      set area node01
    } elseif {$x < 4150} {
      set area centre
    } elseif {$x < 5650} {
      set area node23
    } else {
      set area east
    }
    lappend spare_clusters $area $x $y [expr {$spare_index % 2 == 0 ? "logic_flop" : "logic"}]
    incr spare_index
  }
}
lappend spare_clusters lanes 1780 90 logic_flop lanes 3520 90 logic lanes 5260 90 logic_flop
