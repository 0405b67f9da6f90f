# expect: is turned
# One SRAM is turned by 90 degrees.
read_db $::env(FLOW_BUILD)/3_2_stitch.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
write_db $::env(FLOW_BUILD)/3_2_stitch.odb
