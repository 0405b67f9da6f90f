set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc to_um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# CLUSTER CONTENT
# Cells in the order they stand in the row. Each tie cell is followed by the
# cells whose inputs it holds.
set cluster_cells {}
set cluster_width 0
set tie_master [[ord::get_db] findMaster $spare_tie]
set tie_pins 0
foreach {master_name count} $spare_cluster {
  set master [[ord::get_db] findMaster $master_name]
  if {$master == "NULL"} {
    error "spare cell $master_name is not in the library"
  }
  set inputs [lmap mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] != "INPUT"} continue
    $mterm getName
  }]
  for {set i 0} {$i < $count} {incr i} {
    if {$cluster_cells == {} || $tie_pins + [llength $inputs] > $spare_tie_fanout} {
      lappend cluster_cells [list tie $tie_master {}]
      set cluster_width [expr {$cluster_width + [$tie_master getWidth]}]
      set tie_pins 0
    }
    lappend cluster_cells [list cell $master $inputs]
    set cluster_width [expr {$cluster_width + [$master getWidth]}]
    incr tie_pins [llength $inputs]
  }
}

# OBSTACLES
# Everything placed so far (pads, SRAMs with their halos, pad registers and
# earlier clusters) and the placement blockages.
set obstacles {}
proc add_obstacle {x0 y0 x1 y1} {
  global obstacles
  lappend obstacles [list $x0 $y0 $x1 $y1]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo != "NULL"} {
    add_obstacle [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
  } else {
    add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc free_span {x0 y0 x1 y1} {
  global obstacles
  foreach box $obstacles {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

# SITE SEARCH
# The free row span nearest the target point, within spare_search um in y
# and x, with the cluster centred on the target where possible.
proc find_span {x y} {
  global rows site_width cluster_width spare_search
  set reach [to_dbu $spare_search]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set dy [expr {abs($row_y - $y)}]
    if {$dy > $reach || [$box xMax] - [$box xMin] < $cluster_width} {
      continue
    }
    set start [expr {$x - $cluster_width / 2}]
    set start [expr {[$box xMin] + (($start - [$box xMin]) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site_width}]
        set x1 [expr {$x0 + $cluster_width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
          continue
        }
        set cost [expr {$dy + abs($x0 + $cluster_width / 2 - $x)}]
        if {$best != {} && $cost >= [lindex $best 0]} {
          break
        }
        if {[free_span $x0 [$box yMin] $x1 [$box yMax]]} {
          set best [list $cost $row $x0]
          break
        }
      }
    }
  }
  return $best
}

# CLUSTER
# Cells abut in one row, fixed, with their inputs on the cluster's ties.
# Gates are kept from repair; the flops are not, since a kept flop stops the
# clock tree builder, and nothing clocks them.
set table {}
proc place_cluster {name x y reason} {
  global block cluster_cells dbu obstacles table
  set span [find_span [to_dbu $x] [to_dbu $y]]
  if {$span == {}} {
    error "spare cluster $name finds no free row span near [format %.1f $x] [format %.1f $y] um"
  }
  lassign $span cost row x0
  set box [$row getBBox]
  set region_group ""
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region == "NULL"} {
      continue
    }
    foreach boundary [$region getBoundaries] {
      if {$x0 >= [$boundary xMin] && $x0 < [$boundary xMax] && [$box yMin] >= [$boundary yMin] && [$box yMin] < [$boundary yMax]} {
        set region_group $group
      }
    }
  }
  set tie_net ""
  set ties 0
  set index 0
  set cell_x $x0
  foreach entry $cluster_cells {
    lassign $entry kind master inputs
    if {$kind == "tie"} {
      set inst_name [format "spare_%s_tie_%d" $name $ties]
      set tie_net [odb::dbNet_create $block [format "spare_%s_tie_net_%d" $name $ties]]
      incr ties
    } else {
      set inst_name [format "spare_%s_%02d_%s" $name $index [string map {sg13g2_ ""} [$master getName]]]
      incr index
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    $inst setOrient [$row getOrient]
    $inst setLocation $cell_x [$box yMin]
    $inst setPlacementStatus FIRM
    if {$region_group != ""} {
      $region_group addInst $inst
    }
    if {$kind == "tie"} {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] == "SIGNAL" && [$mterm getIoType] == "OUTPUT"} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
    } else {
      foreach pin $inputs {
        [$inst findITerm $pin] connect $tie_net
      }
    }
    if {![string match *dfrbpq* [$master getName]]} {
      set_dont_touch [get_cells $inst_name]
    }
    lappend table [list $name $inst_name [$master getName] [to_um $cell_x] [to_um [$box yMin]] $reason]
    set cell_x [expr {$cell_x + [$master getWidth]}]
  }
  lappend obstacles [list $x0 [$box yMin] $cell_x [$box yMax]]
  set where [format "%.2f %.2f" [to_um $x0] [to_um [$box yMin]]]
  puts "spare cluster $name at $where um, [expr {$index + $ties}] cells ($reason)"
}

proc core_point {fx fy} {
  global core
  return [list [to_um [expr {[$core xMin] + $fx * ([$core xMax] - [$core xMin])}]] \
    [to_um [expr {[$core yMin] + $fy * ([$core yMax] - [$core yMin])}]]]
}

# SRAM COLUMN AND CHANNELS
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} continue
  set inst
}]
set column_x0 [to_um [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]]
set column_x1 [to_um [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]]
set column_y0 [to_um [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]]
set column_y1 [to_um [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]]

# GRID
# A grid point inside the column (with its halo) is left out, and each
# channel gets a cluster in its middle instead.
lassign $spare_grid columns grid_rows
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    lassign [core_point [expr {($i + 0.5) / $columns}] [expr {($j + 0.5) / $grid_rows}]] x y
    set name [format "grid_%d_%d" $i $j]
    if {$x > $column_x0 - $macro_halo && $x < $column_x1 + $macro_halo
        && $y > $column_y0 - $macro_halo && $y < $column_y1 + $macro_halo} {
      lappend table [list $name - - [format %.2f $x] [format %.2f $y] "in the SRAM column"]
      puts "spare cluster $name left out: in the SRAM column"
      continue
    }
    place_cluster $name $x $y "grid"
  }
}

foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region == "NULL" || ![regexp {^channel_(\d+)$} [$region getName] -> k]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  place_cluster "channel_$k" [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]] "buffer $k's channel"
}

# BESIDE THE PAD REGISTERS
# One cluster each for the north and south halves of the rx and tx pad
# registers, spare_pad_inset um inside the core edge.
foreach {side edge ports} [list rx west $pad_register_inputs tx east $pad_register_outputs] {
  set ys {}
  foreach port [ports_matching $ports] {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        lappend ys [lindex [$inst getLocation] 1]
      }
    }
  }
  set ys [lsort -integer $ys]
  set half [expr {[llength $ys] / 2}]
  set x [expr {$edge == "west" ? [to_um [$core xMin]] + $spare_pad_inset : [to_um [$core xMax]] - $spare_pad_inset}]
  foreach {part list} [list south [lrange $ys 0 [expr {$half - 1}]] north [lrange $ys $half end]] {
    set y [to_um [expr {([lindex $list 0] + [lindex $list end]) / 2}]]
    place_cluster "${side}_pads_$part" $x $y "$side pad registers, $part half"
  }
}

# BESIDE THE LOGIC
# Core coordinates from run r41's placement of the register port, counters
# and drain sequencer.
foreach {name x y reason} $spare_sites {
  place_cluster $name [expr {[to_um [$core xMin]] + $x}] [expr {[to_um [$core yMin]] + $y}] $reason
}

# TABLE
set out [open $build_dir/spares.tsv w]
puts $out "cluster\tinstance\tmaster\tx\ty\tplace"
foreach row $table {
  puts $out [join $row "\t"]
}
close $out
set placed [llength [lsearch -all -index 1 -not $table -]]
puts "spare cells: $placed in [llength [lsort -unique [lmap row $table {
  if {[lindex $row 1] == "-"} continue
  lindex $row 0
}]]] clusters"
