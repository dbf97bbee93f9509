set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common.tcl
source $flow_dir/layout.tcl
source $flow_dir/top/settings.tcl
source $flow_dir/top/modes.tcl
load_corner_stage 3_3_place

# The trunk's nets drive only buffers and run the die's length, so they keep to the two upper layers.
set clock_trunk_layers Metal4-$max_signal_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $clock_trunk_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# CLOCK SINKS
# Each sink of clk_core belongs to the quarter of the die that holds its pin. The partitions' clock
# pins, and the clk_axi divider with the test-mode clock mux, are kept apart.
set quarter_width [expr {$die_width / 4.0}]
set sinks {}
foreach pin [get_pins -of_objects [get_nets clk_core]] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set quarter [expr {min(3, int([microns $x] / $quarter_width))}]
  if {[string match $divider_pattern [$inst getName]] || [string match $clock_mux_pattern [$inst getName]]} {
    dict lappend sinks divider $pin
  } elseif {[[$inst getMaster] getName] eq $partition_master} {
    dict lappend sinks partition$quarter $pin
  } elseif {[[$inst getMaster] getName] eq $clock_gate_master} {
    dict lappend sinks gate$quarter $pin
  } else {
    dict lappend sinks $quarter $pin
  }
}

# CLOCK TRUNK
# clk_core enters at the southwest corner. A chain of buffers runs along the band to its centre,
# where an H-tree of equal branches leads to a pair of taps below each partition's clock pin, one for
# the partition alone and one for the top's sinks of that quarter. The trunk is placed here, and the
# tree builder only builds the trees below the taps.
set trunk_cell sg13g2_buf_16
set trunk_step [expr {$die_width / 8.0}]
set band_top [microns [[[lindex [instances_of_master $partition_master] 0] getBBox] yMin]]
set trunk_y [expr {$band_top - $clock_trunk_depth - 15.0}]
set branch_y [expr {$band_top - $clock_trunk_depth}]
set partition_tap_y [expr {$band_top - 15.0}]
set trunk_buffers {}

proc output_net {buffer} {
  return [[[[sta::sta_to_db_inst $buffer] findITerm X] getNet] getName]
}

proc buffer_after {net name x y} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -net $net -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_buffers $buffer
  return [output_net $buffer]
}

proc buffer_before {pins name x y} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  lappend ::trunk_buffers $buffer
  return [output_net $buffer]
}

set net [buffer_after clk_core clock_trunk_port 5.0 10.0]
set step 0
for {set x $trunk_step} {$x <= $die_width / 2.0 + 1.0} {set x [expr {$x + $trunk_step}]} {
  set net [buffer_after $net clock_trunk_$step $x $trunk_y]
  incr step
}

# H-TREE
# Both halves have the same buffers at the same spacing, so the four tap pairs see equal trunks.
set top_taps {}
set centre [expr {$die_width / 2.0}]
foreach side {west east} direction {-1 1} quarters {{0 1} {2 3}} {
  set side_pins {}
  foreach quarter $quarters {
    lappend side_pins {*}[dict get $sinks $quarter] {*}[dict get $sinks partition$quarter]
    if {[dict exists $sinks gate$quarter]} {
      lappend side_pins {*}[dict get $sinks gate$quarter]
    }
  }
  set side_net [buffer_before $side_pins clock_${side}_0 [expr {$centre + $direction * $trunk_step}] $branch_y]
  set half_x [expr {$centre + $direction * $quarter_width}]
  set side_net [buffer_after $side_net clock_${side}_1 $half_x $branch_y]
  foreach quarter $quarters {
    set tap_x [expr {($quarter + 0.5) * $quarter_width}]
    dict set partition_taps $quarter [buffer_before [dict get $sinks partition$quarter] clock_partition$quarter \
      $tap_x $partition_tap_y]
    set quarter_y [expr {$branch_y - 2 * $row_height}]
    if {[dict exists $sinks gate$quarter]} {
      set quarter_pins [list {*}[dict get $sinks $quarter] {*}[dict get $sinks gate$quarter]]
    } else {
      set quarter_pins [dict get $sinks $quarter]
    }
    dict set top_taps $quarter [buffer_before $quarter_pins clock_quarter$quarter $tap_x $quarter_y]
  }
}

# GATED BANKS
# A gated register lies the tree to its gate, the gate and the gate's own tree behind its tap, about
# 0.6 ns more than a free register under one tree. A tap with gates therefore feeds two buffers, one
# for its free registers and one for its gates, whose trees are built apart and padded apart below.
set gated_nets {}
set branches {}

proc split_branches {name tap_net free_pins gate_pins {early_net ""}} {
  set driver [[[[block] findNet $tap_net] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set location [list [expr {[microns $x] + 10.0}] [microns $y]]
  set free [insert_buffer -buffer_cell $::trunk_cell -load_pins $free_pins -location $location \
    -buffer_name ${name}_free -net_name ${name}_free_net]
  set gates [insert_buffer -buffer_cell $::trunk_cell -load_pins $gate_pins -location $location \
    -buffer_name ${name}_gates -net_name ${name}_gates_net]
  if {$early_net ne ""} {
    set input [[sta::sta_to_db_inst $gates] findITerm A]
    $input disconnect
    $input connect [[block] findNet $early_net]
  }
  set_dont_touch $free
  set_dont_touch $gates
  set gated_pins {}
  foreach pin $gate_pins {
    set gated_net [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]]
    lappend ::gated_nets [get_name $gated_net]
    lappend gated_pins {*}[get_pins -of_objects $gated_net -filter "direction == input"]
  }
  dict set ::branches $name [dict create tap $tap_net free_net [output_net $free] gates_net [output_net $gates] \
    free_pins $free_pins gated_pins $gated_pins buffers [list $free $gates]]
}

# A quarter's gates branch off ahead of its tap buffer, which wins back a trunk stage of that lead.
foreach quarter {0 1 2 3} {
  if {[dict exists $sinks gate$quarter]} {
    set tap_inst [[[[block] findNet [dict get $top_taps $quarter]] getFirstOutput] getInst]
    set early_net [[[$tap_inst findITerm A] getNet] getName]
    split_branches clock_quarter$quarter [dict get $top_taps $quarter] [dict get $sinks $quarter] \
      [dict get $sinks gate$quarter] $early_net
  }
}

# The AXI clock's gates and registers hang on the clock mux's output, beside the buffer of the
# forwarded clock's port, which stays there.
set axi_net [get_nets -of_objects [get_pins -of_objects [get_cells $clock_mux_pattern] -filter "direction == output"]]
set axi_free {}
set axi_gates {}
foreach pin [get_pins -of_objects $axi_net -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $clock_gate_master} {
    lappend axi_gates $pin
  } elseif {[get_property $pin is_register_clock]} {
    lappend axi_free $pin
  }
}
if {[llength $axi_gates]} {
  split_branches clock_axi [get_name $axi_net] $axi_free $axi_gates
}

# DIVIDER TAP
# The divider and the clock mux sit at the west end, beside the trunk's start. Their tap buffer
# stands beside them and hangs on the port buffer's net, ahead of the split, so that it loads both
# halves of the H-tree alike. It is padded to its lead once the trees are built.
set divider_x 0.0
set divider_y 0.0
foreach pin [dict get $sinks divider] {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set divider_x [expr {$divider_x + [microns $x] / [llength [dict get $sinks divider]]}]
  set divider_y [expr {$divider_y + [microns $y] / [llength [dict get $sinks divider]]}]
}
dict set top_taps divider [buffer_before [dict get $sinks divider] clock_divider $divider_x $divider_y]
set divider_input [[[[block] findNet [dict get $top_taps divider]] getFirstOutput] getInst]
set divider_input [$divider_input findITerm A]
set port_buffer [sta::sta_to_db_inst [lindex $trunk_buffers 0]]
$divider_input disconnect
$divider_input connect [[$port_buffer findITerm X] getNet]

# The trunk is fixed and kept out of the repairs.
detailed_placement
foreach buffer $trunk_buffers {
  [sta::sta_to_db_inst $buffer] setPlacementStatus FIRM
  set_dont_touch $buffer
  set_dont_touch [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
}

# CLOCK TREES
# The top's quarters with their gated banks, the divider's tap and the AXI clock behind the clock mux
# get trees of their own. Each is built on its own and without regard to the data paths, since their
# latencies are set by hand below.
set axi_nets {}
foreach inst [[block] getInsts] {
  if {[string match $clock_mux_pattern [$inst getName]]} {
    lappend axi_nets [[[$inst findITerm X] getNet] getName]
  }
}
set clock_cluster_size 8
set clock_buffer_distance 160
set clock_max_skew 0.15
set clock_sink_slew 0.22
set tree_nets $gated_nets
foreach quarter {0 1 2 3} {
  if {[dict exists $branches clock_quarter$quarter]} {
    lappend tree_nets [dict get $branches clock_quarter$quarter free_net] [dict get $branches clock_quarter$quarter gates_net]
  } else {
    lappend tree_nets [dict get $top_taps $quarter]
  }
}
lappend tree_nets [dict get $top_taps divider]
if {[dict exists $branches clock_axi]} {
  lappend tree_nets [dict get $branches clock_axi free_net] [dict get $branches clock_axi gates_net]
} else {
  lappend tree_nets {*}$axi_nets
}
# The trees to the gates span a quarter with a few dozen sinks. Buffered every 160 um they took nine
# levels, so they are built without that bound. So are the trees behind each gate: a deep tree there
# put the gate's clock pin up to 0.8 ns ahead of its registers, which the gate's enable lost.
set gate_tree_nets [lmap name [dict keys $branches] {dict get $branches $name gates_net}]
foreach nets $tree_nets {
  if {$nets in $gate_tree_nets || $nets in $gated_nets} {
    set spacing {}
  } else {
    set spacing [list -distance_between_buffers $clock_buffer_distance]
  }
  clock_tree_synthesis -clk_nets $nets -sink_clustering_size $clock_cluster_size {*}$spacing \
    -max_skew $clock_max_skew -max_sink_slew $clock_sink_slew -no_timing
}
report_cts -out_file $reports_dir/4_1_cts.tree.rpt

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# BALANCE TO THE PARTITIONS
# A partition's registers lie its timing view's insertion behind its clock pin. Each quarter's tree
# gets buffers between its tap and its root until the mean late arrival of its sinks reaches the
# common target below. The divider's tap leads by the time that clk_axi takes through the divider, the clock mux and its
# own tree.
proc clock_tree_insertion {library} {
  set file [open $library]
  set text [read $file]
  close $file
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $text -> value]} {
    error "$library holds no clock tree insertion"
  }
  return $value
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Each buffer adds about the gain of the last one, so the loop stops within half a buffer of the target.
proc pad_tap {tap_net pins target name {cell ""}} {
  if {$cell eq ""} {
    set cell $::balance_cell
  }
  set inst [[[[block] findNet $tap_net] getFirstOutput] getInst]
  lassign [$inst getLocation] x y
  set location [list [microns $x] [microns $y]]
  set arrival [mean_arrival $pins]
  set gain $::balance_gain
  set count 0
  while {$count < $::balance_limit && $target - $arrival > $gain / 2.0} {
    set loads [get_pins -of_objects [get_nets $tap_net] -filter "direction == input"]
    set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
      -buffer_name ${name}_$count -net_name ${name}_$count]
    lappend ::balance_buffers $buffer
    estimate_parasitics -placement
    set later [mean_arrival $pins]
    set gain [expr {$later - $arrival}]
    set arrival $later
    incr count
  }
  return [format "%s %d buffers, mean arrival %.3f ns against %.3f" $name $count $arrival $target]
}

set balance_cell sg13g2_buf_2
set balance_gain 0.1
set balance_limit 24
set balance_buffers {}
set partition_insertion [clock_tree_insertion [partition_library slow]]
# In a quarter with gates, each branch is padded on its own buffer until it reaches the target or
# the other branch, whichever is later. The gates' branch drives a long net to its tree, which a small
# buffer slowed by 0.7 ns, so it is padded with trunk buffers. Both branches end on the same mean
# arrival: a lag of 0.15 ns on the gated ones, meant for the partitions' inputs, cost hold buffers into
# the gated registers and 0.15 ns of skew.
proc pad_branches {name target} {
  set branch [dict get $::branches $name]
  foreach buffer [dict get $branch buffers] {
    unset_dont_touch $buffer
  }
  set free_pins [dict get $branch free_pins]
  set gated_pins [dict get $branch gated_pins]
  set goal [expr {max($target, [mean_arrival $free_pins], [mean_arrival $gated_pins])}]
  puts [pad_tap [dict get $branch free_net] $free_pins $goal clock_balance_${name}_free]
  puts [pad_tap [dict get $branch gates_net] $gated_pins $goal clock_balance_${name}_gates $::trunk_cell]
}

set common 0.0
foreach quarter {0 1 2 3} {
  set partition_pin [lindex [dict get $sinks partition$quarter] 0]
  set target [expr {[get_property $partition_pin arrival_max_rise] + $partition_insertion}]
  set common [expr {$common + $target / 4.0}]
  if {[dict exists $branches clock_quarter$quarter]} {
    pad_branches clock_quarter$quarter $target
  } else {
    puts [pad_tap [dict get $top_taps $quarter] [dict get $sinks $quarter] $target clock_balance$quarter]
  }
}

# The AXI clock's two branches are evened out before the divider's tap is padded.
if {[dict exists $branches clock_axi]} {
  pad_branches clock_axi 0.0
}

# The divider's tap is padded to the common insertion less the lead of clk_axi as the layout gives it.
# The placement estimate takes the trunk's long nets at about twice their routed delay, and the
# quarters share that error with their partitions, but the divider's tap shares little of it. A global
# route gives both errors, and the divider's target moves by their difference. The lead itself is
# taken from the global route too, since the AXI clock's branch buffers drive nets that the placement
# estimate took at up to 1.6 ns more.
set divider_pins [lmap pin [dict get $sinks divider] {expr {[get_property $pin is_register_clock] ? $pin : [continue]}}]
set axi_pins [all_registers -clock clk_axi -clock_pins]
set partition_pins [lmap quarter {0 1 2 3} {lindex [dict get $sinks partition$quarter] 0}]
set estimated_trunk [mean_arrival $partition_pins]
set estimated_divider [mean_arrival $divider_pins]
global_route -allow_congestion
estimate_parasitics -global_routing
set trunk_error [expr {$estimated_trunk - [mean_arrival $partition_pins]}]
set divider_error [expr {$estimated_divider - [mean_arrival $divider_pins]}]
set axi_lead [expr {[mean_arrival $axi_pins] - [mean_arrival $divider_pins]}]
estimate_parasitics -placement
set divider_target [expr {$common - $trunk_error + $divider_error - $axi_lead}]
puts [format "clk_axi lead %.3f ns, estimate over route %.3f ns on the trunk and %.3f ns at the divider" \
  $axi_lead $trunk_error $divider_error]
set balance_limit 40
puts [pad_tap [dict get $top_taps divider] $divider_pins $divider_target clock_balance_divider]
detailed_placement
foreach buffer $balance_buffers {
  [sta::sta_to_db_inst $buffer] setPlacementStatus FIRM
  set_dont_touch $buffer
}

# The port delays count from the registers' mean clock arrival, which the padding has moved since
# the constraints were read. Read before the repair, they would leave the drain inputs up to 0.6 ns
# short of hold.
read_constraints
estimate_parasitics -placement

# TIMING REPAIR
# Hold waits for the global route. The placement estimate takes the trunk's long nets at about
# twice their routed delay, which put the top's registers up to 1.2 ns after the AXI registers and
# the divider, and the hold buffers for that stayed in the routed layout.
repair_design
repair_timing -setup
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_stage 4_1_cts [clock_pin_figures clk_core]
report_clock_latency > $reports_dir/4_1_cts.latency.rpt
save_stage 4_1_cts
