set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_pin_of_port {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  error "no pad on port $port"
}

# Follows a net back through buffers to the cell that drives it.
proc source_cell {net} {
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc is_register {inst} {
  global pad_register_masters
  foreach pattern $pad_register_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# CELLS OF EACH PAD
# An input pad's register is the one whose D pin its core pin drives. An
# output pad's register drives its core pin, and takes its D pin from the
# pad's test mux.
array unset pad_cells
foreach port [ports_matching $pad_register_inputs] {
  set pin [pad_pin_of_port $port p2c]
  set registers {}
  foreach iterm [[$pin getNet] getITerms] {
    if {[[$iterm getMTerm] getName] == "D" && [is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] != 1} {
    error "input $port reaches [llength $registers] registers at their D pins, not one"
  }
  set pad_cells($port) [list $pin $registers]
}
foreach port [ports_matching $pad_register_outputs] {
  set pin [pad_pin_of_port $port c2p]
  set register [source_cell [$pin getNet]]
  if {$register == "" || ![is_register $register]} {
    error "output $port is not driven by a register"
  }
  set mux [source_cell [[$register findITerm D] getNet]]
  if {$mux == "" || ![string match $pad_register_mux_master [[$mux getMaster] getName]]} {
    error "register [$register getName] of $port does not take its D pin from a test mux"
  }
  set pad_cells($port) [list $pin [list $register $mux]]
}

# PLACEMENT
# The cells stand in the row nearest the pad's core pin, in the order of the
# list from the core edge inwards, and are fixed there.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set edge_space [expr {round($pad_register_edge_space * $dbu)}]
set cell_space [expr {round($pad_register_cell_space * $dbu)}]

# Of the row segments that reach the given core edge, the one nearest y.
proc nearest_row {y edge} {
  global rows core
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    if {($edge == "west" && [$box xMin] != [$core xMin]) || ($edge == "east" && [$box xMax] != [$core xMax])} {
      continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no row reaches the $edge edge of the core"
  }
  return $best
}

proc on_site {row x} {
  global site_width
  set origin [[$row getBBox] xMin]
  return [expr {$origin + (($x - $origin) / $site_width) * $site_width}]
}

set placed 0
foreach port [lsort -dictionary [array names pad_cells]] {
  lassign $pad_cells($port) pin cells
  lassign [$pin getAvgXY] found pin_x pin_y
  if {$pin_x <= [$core xMin]} {
    set row [nearest_row $pin_y west]
    set box [$row getBBox]
    set x [expr {[$box xMin] + $edge_space}]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation [on_site $row [expr {$x + $site_width - 1}]] [$box yMin]
      set x [expr {[lindex [$inst getLocation] 0] + [[$inst getMaster] getWidth] + $cell_space}]
    }
  } elseif {$pin_x >= [$core xMax]} {
    set row [nearest_row $pin_y east]
    set box [$row getBBox]
    set x [expr {[$box xMax] - $edge_space}]
    foreach inst $cells {
      $inst setOrient [$row getOrient]
      $inst setLocation [on_site $row [expr {$x - [[$inst getMaster] getWidth]}]] [$box yMin]
      set x [expr {[lindex [$inst getLocation] 0] - $cell_space}]
    }
  } else {
    error "pad of $port lies neither west nor east of the core"
  }
  foreach inst $cells {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "pad register %-18s %-45s at %8.2f %8.2f" $port [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr placed
  }
}
puts "pad registers: $placed cells fixed beside [array size pad_cells] pads"
