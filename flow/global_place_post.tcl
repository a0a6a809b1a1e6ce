# Partial blockages only steer global placement. The legalizer takes the cells in
# their area as lying outside any row (DPL-0004), so they are removed before it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Supply pins of the port buffers added in global placement
global_connect

# Flops held beside their pins through global placement go back to the legalizer
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] isSequential]} {
    $inst setPlacementStatus PLACED
  }
}
