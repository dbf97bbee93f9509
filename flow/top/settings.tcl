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
