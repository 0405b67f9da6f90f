# expect: overlap
# The second SRAM is moved onto the first.
read_db $::env(FLOW_BUILD)/3_2_stitch.odb
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}
lassign [[lindex $srams 0] getLocation] x y
[lindex $srams 1] setPlacementStatus PLACED
[lindex $srams 1] setLocation $x [expr {$y + 20000}]
[lindex $srams 1] setPlacementStatus FIRM
write_db $::env(FLOW_BUILD)/3_2_stitch.odb
