set block [ord::get_db_block]

# REGION BUFFER IN R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}

# DRAIN PIN ON THE SOUTH EDGE
set pin [lindex [[$block findBTerm "drain_valid\[3\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [ord::microns_to_dbu 900] 0 [expr {[ord::microns_to_dbu 900] + $width}] $height

# CHAIN 5 CUT AHEAD OF ITS LATCH
# The port has a buffer, so the latch is found behind it.
set driver [[[[$block findBTerm "scan_out\[5\]"] getNet] getFirstOutput] getInst]
while {[[$driver getMaster] getName] ne "sg13g2_dllrq_1"} {
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
      break
    }
  }
  set driver [[[$input getNet] getFirstOutput] getInst]
}
[$driver findITerm D] disconnect
