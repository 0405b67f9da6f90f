# expect: supply pins on no net
# One SRAM's array supply pin is taken off its net.
read_db $::env(FLOW_BUILD)/3_2_stitch.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm VDDARRAY!] disconnect
    break
  }
}
write_db $::env(FLOW_BUILD)/3_2_stitch.odb
