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

# With groups of eight at every level, the nets above the leaves ran up to 1.25 mm and the leaves up
# to 0.73 mm, and the router's repair found that switching neighbours could move such a net by 0.63
# of the supply ahead of reset pins. Stronger buffers and wider spacing alone left the warning. The
# levels above the leaves now take groups of four, every load farther than the edge limit from its
# buffer is reached through repeaters, and the nets above the leaves keep the next track on each
# side free.
set reset_upper_fanout 4
set reset_repeater_levels 0
set reset_edge_limit 200.0
set reset_spacing_levels 1
set reset_spacing_factor 3
set reset_width_factor 1

# SPARE CELLS
# About 1% of the partition's cells, in clusters on a grid over the logic above the region buffers,
# with the north row beside the drain-side writers, one cluster in the channel at the south ports and
# two beside the drop counters, each of those two large enough for the saturating counters' change
# on its own.
set spare_row_width 25.0
set spare_kinds {
  logic {sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand4_1 sg13g2_nor4_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1}
  logic_flop {sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nand4_1 sg13g2_nor4_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_sdfrbpq_1}
  counters {sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1
    sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1
    sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_nand4_1 sg13g2_or4_1 sg13g2_or4_1 sg13g2_or4_1 sg13g2_or4_1
    sg13g2_and2_1 sg13g2_and2_1 sg13g2_and2_1 sg13g2_and2_1 sg13g2_inv_1 sg13g2_inv_1 sg13g2_buf_2
    sg13g2_buf_2}
}
set spare_clusters {}
set spare_columns {145 435 725 1015 1305 1595}
set spare_grid_rows {330 logic 560 logic 800 drain}
set spare_index 0
foreach {y area} $spare_grid_rows {
  foreach x $spare_columns {
    set half [expr {$x < 870 ? 0 : 1}]
    lappend spare_clusters $area$half $x $y [expr {$spare_index % 2 == 0 ? "logic_flop" : "logic"}]
    incr spare_index
  }
}
lappend spare_clusters channel 870 150 logic_flop
lappend spare_clusters counters 790 100 counters counters 950 100 counters
