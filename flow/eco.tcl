source [file join [file dirname [info script]] corners.tcl]
open_stage 5_2_route

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

proc violations {} {
  set count 0
  foreach scene {slow fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < 0} {
      incr count
    }
  }
  return [expr {$count + [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

extract_corners
report_stage 5_3_eco_before
if {[violations] == 0} {
  puts "eco: nothing to repair"
  save_stage 5_3_eco
  exit
}

# SNAPSHOT
# Cells that keep their master and place are locked during legalization,
# so that only new and resized cells move, and the nets whose pins change
# lose their wires.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
array unset before
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}
array unset pins_before
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# REPAIR
remove_fillers
global_route -start_incremental
repair 0.0

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# WIRES
set touched 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set changed [expr {![info exists pins_before($name)] || $pins_before($name) != [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set old $before([$inst getName])
      if {[lindex $old 1] != [$inst getLocation]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
puts "eco: $touched nets lose their wires"
global_route -end_incremental

# ROUTE
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/5_3_eco.drc.rpt
filler_placement $filler_cells
global_connect
check_antennas -report_file $build_dir/5_3_eco.antenna.rpt

save_stage 5_3_eco
extract_corners
report_stage 5_3_eco
