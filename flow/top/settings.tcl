# OUTLINE
set design rop_top
set site_width 0.48
set row_height 3.78
set die_width 7040.0
set band_height 500.0
set north_strip 10.0

# PARTITIONS
set partition_master rop_partition
set partition_first_x 10.0
set partition_pitch 1760.0

# LANE FIFOS
set fifo_master RM_IHPSG13_1P_256x64_c2_bm_bist
set fifo_gap 40.0
set fifo_centre_gap 120.0
set fifo_south_gap 30.0
set fifo_halo 10.0

# AXI CLOCK GROUP
set axi_region_width 400.0
set axi_region_bottom 100.0
set axi_group_patterns {u_clock_divider.* u_clock_mux.* u_reg_block.u_axi_slave.*}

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
set place_density 0.55
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
