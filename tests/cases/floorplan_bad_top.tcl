set block [ord::get_db_block]

# PARTITION MOVED EAST
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rop_partition"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + [ord::microns_to_dbu 5]}] $y
    break
  }
}

# DRAIN BUFFER OUT OF THE STRIP
set net [[$block findBTerm "drain_hit\[100\]"] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
$buffer setPlacementStatus PLACED
lassign [$buffer getLocation] x y
$buffer setLocation $x [ord::microns_to_dbu 200]

# AXI PORT ON THE SOUTH EDGE
set pin [lindex [[$block findBTerm "s_axi_wvalid"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [ord::microns_to_dbu 100] 0 [ord::microns_to_dbu 100.2] [ord::microns_to_dbu 0.72]
