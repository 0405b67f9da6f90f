# expect: grid of VDD
# The wires that join the core supply pads to the ring are removed, which
# leaves the core grid without a source.
read_db $::env(FLOW_BUILD)/3_2_stitch.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getWireShapeType] == "STRIPE" && ([$box yMax] > [$core yMax] + 30000 || [$box yMin] < [$core yMin] - 30000)} {
      odb::dbSBox_destroy $box
    }
  }
}
write_db $::env(FLOW_BUILD)/3_2_stitch.odb
