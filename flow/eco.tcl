source [file join [file dirname [info script]] corners.tcl]
open_stage 5_2_route

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# VIOLATIONS
# The tx outputs are left out, as repair leaves them (corners.tcl), and so
# are the output pads' own slew limits, which the 8 pF board load exceeds by
# design and which sign-off replaces with the pads' table range. Setup
# counts below the ECO's margin.
proc violations {} {
  global eco_setup_margin
  set tx_ports [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}]
  set_false_path -to $tx_ports
  set count 0
  foreach scene {slow fast shift_slow shift_fast} {
    if {[worst_slack -max -scene $scene] < $eco_setup_margin || [worst_slack -min -scene $scene] < 0} {
      incr count
    }
  }
  unset_path_exceptions -to $tx_ports
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line] && ![string match "u_pad_*" [lindex $line 0]]} {
      incr count
    }
  }
  return $count
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# ROUNDS
# A round repairs on the last extraction and routes what it changed. A hold
# buffer that a round puts in is routed only then, and can prove too weak for
# its wire (run r28b: a buf_1 at an SRAM address pin, 0.907 ns at slow), so
# rounds go on while the new extraction shows violations, up to three.
extract_corners
report_stage 5_3_eco_before
for {set round 1} {$round <= 3} {incr round} {
  set count [violations]
  puts "eco: round $round, $count violations"
  if {$count == 0} {
    break
  }

  # SNAPSHOT
  # Cells that keep their master and place are locked during legalization,
  # so that only new and resized cells move, and the nets whose pins change
  # lose their wires.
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
  repair $eco_setup_margin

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

  # Extraction drops the router's patches, so the stage is written first.
  save_stage 5_3_eco
  extract_corners
}
if {$round == 1} {
  save_stage 5_3_eco
}
report_stage 5_3_eco
