source [file join [file dirname [info script]] load.tcl]
load_design 2_2_scan

set block [ord::get_db_block]

# CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $grid_ring_width \
  -spacings $grid_ring_spacing -core_offsets $grid_ring_offset -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch \
  -offset $grid_tm1_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $grid_tm2_width -pitch $grid_tm2_pitch \
  -offset $grid_tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
# Metal5 straps cross the SRAMs' Metal4 supply pins and meet TopMetal1.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $grid_m5_width -pitch $grid_m5_pitch -offset $grid_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# PAD FEED WIRES
# The stock pad connection leaves the north and south pads unjoined, because
# their supply pins face the core on TopMetal2 (vdd) or only on a TopMetal1
# band behind the vdd band (vss). Each core supply pad gets its own wire: vdd
# on TopMetal2 into the outer ring, vss on TopMetal1 under it into the inner
# ring with a TopVia2 array.
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set feed_width [expr {round($grid_feed_width * $dbu)}]
set core_box [$block getCoreArea]
set core_middle [expr {([$core_box yMin] + [$core_box yMax]) / 2}]

proc ring_on_side {net layer north} {
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] != "RING" || [[$box getTechLayer] getName] != $layer} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        continue
      }
      if {$best == "" || ($north && [$box yMax] > [$best yMax]) || (!$north && [$box yMin] < [$best yMin])} {
        set best $box
      }
    }
  }
  return $best
}

proc pin_toward_core {iterm layer north} {
  set best ""
  foreach geometry [$iterm getGeometries] {
    lassign $geometry pin_layer rect
    if {[$pin_layer getName] != $layer} {
      continue
    }
    if {$best == "" || ($north && [$rect yMin] < [$best yMin]) || (!$north && [$rect yMax] > [$best yMax])} {
      set best $rect
    }
  }
  return $best
}

# Shapes of the other net keep the given space. Shapes of the same net must
# overlap the wire or keep the layer's own spacing, so that no notch is left.
# On TopMetal2 both keep the space beside wide lines (TM2.bR), since a feed
# wire is 10 um wide.
proc clear_of {net layer x0 y0 x1 y1 space} {
  global block tech dbu grid_tm2_wide_space
  set same_space [[$tech findLayer $layer] getSpacing]
  if {$layer == "TopMetal2"} {
    set wide_space [expr {round($grid_tm2_wide_space * $dbu)}]
    set space [expr {max($space, $wide_space)}]
    set same_space [expr {max($same_space, $wide_space)}]
  }
  foreach name {VDD VSS} {
    set same [expr {$name == [$net getName]}]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != $layer} {
          continue
        }
        if {[$box yMax] <= $y0 || [$box yMin] >= $y1} {
          continue
        }
        set gap [expr {max([$box xMin] - $x1, $x0 - [$box xMax])}]
        if {$same ? ($gap > 0 && $gap < $same_space) : ($gap < $space)} {
          return 0
        }
      }
    }
  }
  return 1
}

proc cut_extent {box layer} {
  set extent ""
  foreach shape [$box getViaBoxes] {
    if {[[$shape getTechLayer] getName] != $layer} {
      continue
    }
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {$extent == ""} {
      set extent $corners
    } else {
      lassign $extent x0 y0 x1 y1
      set extent [list [expr {min($x0, [lindex $corners 0])}] [expr {min($y0, [lindex $corners 1])}] \
        [expr {max($x1, [lindex $corners 2])}] [expr {max($y1, [lindex $corners 3])}]]
    }
  }
  return $extent
}

# A strap that crosses the ring under a feed wire has its own TopVia2 array
# there, on a cut grid of its own. TV2.a allows only single 0.9 um cuts and
# TV2.b asks 1.06 um between them, so two such arrays can't share the ring.
# The strap's array is removed: the strap meets the feed wire on TopMetal1
# and takes the feed's array.
proc replace_cuts {via} {
  global block tech
  set space [[$tech findLayer TopVia2] getSpacing]
  set net [[$via getSWire] getNet]
  lassign [cut_extent $via TopVia2] x0 y0 x1 y1
  set removed 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || $box == $via} {
          continue
        }
        if {[$box xMax] + $space <= $x0 || [$box xMin] - $space >= $x1 || [$box yMax] + $space <= $y0 || [$box yMin] - $space >= $y1} {
          continue
        }
        set extent [cut_extent $box TopVia2]
        if {$extent == ""} {
          continue
        }
        lassign $extent bx0 by0 bx1 by1
        if {$bx1 + $space <= $x0 || $bx0 - $space >= $x1 || $by1 + $space <= $y0 || $by0 - $space >= $y1} {
          continue
        }
        if {$name != [$net getName]} {
          error "a $name TopVia2 array stands within [expr {$space / 1000.0}] um of the feed array at [$via getViaXY]"
        }
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  return $removed
}

set feed_via ""
foreach via [$block getVias] {
  if {[string match "via6_7_*" [$via getName]] && [$via getBBox] != "NULL"} {
    set box [$via getBBox]
    if {[$box dx] == $feed_width && [$box dy] == $feed_width} {
      set feed_via $via
    }
  }
}
if {$feed_via == ""} {
  error "no TopVia2 array of $grid_feed_width um in the grid"
}

set feeds 0
set replaced 0
array unset feed_points
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master == $supply_pad_master(VDD)} {
    set net [$block findNet VDD]
    set pin vdd
    set layer TopMetal2
  } elseif {$master == $supply_pad_master(VSS)} {
    set net [$block findNet VSS]
    set pin vss
    set layer TopMetal1
  } else {
    continue
  }
  set north [expr {[lindex [$inst getLocation] 1] > $core_middle}]
  set ring [ring_on_side $net TopMetal2 $north]
  set pin_box [pin_toward_core [$inst findITerm $pin] $layer $north]
  if {$ring == "" || $pin_box == ""} {
    continue
  }
  if {$north} {
    set y0 [$ring yMin]
    set y1 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  } else {
    set y0 [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set y1 [$ring yMax]
  }
  set placed 0
  set middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set step [expr {round(0.5 * $dbu)}]
  for {set shift 0} {$shift < [$pin_box dx] / 2} {incr shift $step} {
    foreach x [list [expr {$middle + $shift}] [expr {$middle - $shift}]] {
      set x0 [expr {$x - $feed_width / 2}]
      set x1 [expr {$x0 + $feed_width}]
      if {$x0 < [$pin_box xMin] || $x1 > [$pin_box xMax]} {
        continue
      }
      if {![clear_of $net $layer $x0 $y0 $x1 $y1 [expr {3 * $dbu}]]} {
        continue
      }
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 STRIPE
      if {$layer == "TopMetal1"} {
        set via [odb::dbSBox_create $swire $feed_via $x [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE]
        incr replaced [replace_cuts $via]
      }
      lappend feed_points([$net getName]) [list [expr {$x / double($dbu)}] \
        [expr {([$ring yMin] + [$ring yMax]) / 2.0 / $dbu}]]
      set placed 1
      break
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    error "no room for the supply wire of pad [$inst getName]"
  }
  incr feeds
}
puts "pad feeds: $feeds, strap TopVia2 arrays replaced: $replaced"

# The feed points are the IR analysis' sources.
foreach {name volts} [list VDD $core_volts VSS 0.0] {
  set sources [open $build_dir/$name.vsrc w]
  foreach point $feed_points($name) {
    puts $sources "[lindex $point 0], [lindex $point 1], $grid_feed_width, $volts"
  }
  close $sources
}
if {$feeds != 8} {
  error "expected 8 core supply pads to feed the ring, found $feeds"
}

global_connect

save_stage 2_3_pdn
