# OUTLINE
set design rop_partition
set site_width 0.48
set row_height 3.78
set core_sites 3625
set target_utilization 0.53
# Release 1.1's layout holds 564,177 um2 of cells against 490,160 um2 of synthesized cells with their
# scan twins, 15% more.
set growth_after_scan 1.15

# The rows stop one row short of the south and north edges. An edge rail on the die boundary lies half
# outside the die, and its via stacks to TopMetal1 short the edge pins.
set edge_margin 3.78
set frozen_core_rows 249

# REGION BUFFERS
set buffer_master RM_IHPSG13_2P_512x32_c2_bm_bist
set buffer_orientation MX
set buffer_halo 10.0
set pin_escape_depth 12.0  ;# soft blockage over the south pins' first rows

# PINS
set drain_pin_layer Metal4
set drain_window_start -10.0
set drain_window_end 100.0
set drain_pair_pitch 110.0
set drain_pairs 16
set south_pin_layers {Metal2 Metal4}

# ROUTING
set min_signal_layer Metal2
set max_signal_layer Metal5
set supply_pin_layer TopMetal1

# The port buffers and their hold cells crowd Metal2 above the south pins, where 0.65 and 0.5 still
# overflowed by a few tracks at the channel centre.
set metal2_adjustment 0.45

# SCAN
set scan_chains 8
set scan_lockup_master sg13g2_dllrq_1
set scan_sync_pattern "*sync*"

# PLACEMENT
set place_density 0.62
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# RESET TREE
set reset_fanout 8
set reset_tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}  ;# leaves first
