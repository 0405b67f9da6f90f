# SCAN ENABLE TREE
# scan_en is constant in both sign-off modes, so the layout's repair never
# sees its slew, and buffers that placement repair strings along it can end
# far from their loads. It is built here instead from the placed loads: one
# branch for each band and channel, leaf buffers over at most eight loads,
# and levels of buffers over at most eight of the level below. The tree's
# cells and nets are then kept from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc is_tree_cell {inst} {
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# LOADS
# The buffers and inverters behind the pad are taken out, and every other
# load is kept with the sense in which it sees scan_en.
set root [core_net_of_port $scan_enable_port]
set loads {}
set old_cells {}
set pending [list [list $root 0]]
while {$pending != {}} {
  set pending [lassign $pending item]
  lassign $item net inverted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_tree_cell $inst]} {
      lappend old_cells $inst
      set sense [expr {$inverted ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]
      lappend pending [list [[output_of $inst] getNet] $sense]
    } elseif {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] sees scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}
puts "scan enable: [llength $loads] loads, [llength $old_cells] buffers and inverters removed"

foreach iterm $loads {
  $iterm disconnect
}
foreach inst $old_cells {
  set net [[output_of $inst] getNet]
  odb::dbInst_destroy $inst
  if {$net != "NULL"} {
    odb::dbNet_destroy $net
  }
}

# PARTITIONS
# A load inside a channel's fence goes to that channel, any other to the
# band around the SRAM column that holds it.
set column_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} {
    set box [$inst getBBox]
    lappend column_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set column_x0 [tcl::mathfunc::min {*}[lmap box $column_box {lindex $box 0}]]
set column_y0 [tcl::mathfunc::min {*}[lmap box $column_box {lindex $box 1}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $column_box {lindex $box 2}]]
set column_y1 [tcl::mathfunc::max {*}[lmap box $column_box {lindex $box 3}]]

proc band_of {x y} {
  global column_x0 column_y0 column_x1 column_y1
  if {$x < $column_x0} {
    return west
  } elseif {$x > $column_x1} {
    return east
  } elseif {$y > $column_y1} {
    return north
  } elseif {$y < $column_y0} {
    return south
  }
  return column
}

array unset partition
foreach iterm $loads {
  set group [[$iterm getInst] getGroup]
  if {$group != "NULL"} {
    set name [$group getName]
  } else {
    set name [band_of {*}[pin_location $iterm]]
  }
  lappend partition($name) [list {*}[pin_location $iterm] $iterm]
}
foreach name [lsort [array names partition]] {
  puts "scan enable: $name [llength $partition($name)] loads"
}

# CLUSTERS
# Nodes are split along the wider side of their box until each part holds
# at most eight, in parts sized so that few clusters fall short.
set tree_fanout 8

proc clusters {nodes} {
  global tree_fanout
  set count [llength $nodes]
  if {$count <= $tree_fanout} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set parts [expr {($count + $tree_fanout - 1) / $tree_fanout}]
  set first [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [clusters [lrange $sorted 0 [expr {$first - 1}]]] [clusters [lrange $sorted $first end]]]
}

# BUFFERS
# Each cluster gets a buffer at the centre of its nodes, in the channel's
# group where the branch belongs to a channel.
set tree_cells {}
set tree_nets {}
set buffer_serial 0

proc tree_buffer {master cluster group} {
  global block db tree_cells tree_nets buffer_serial
  set name "scan_enable_buffer_[incr buffer_serial]"
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set net [odb::dbNet_create $block "scan_enable_net_$buffer_serial"]
  [output_of $inst] connect $net
  set x 0
  set y 0
  foreach node $cluster {
    lassign $node node_x node_y load
    $load connect $net
    incr x $node_x
    incr y $node_y
  }
  set x [expr {$x / [llength $cluster]}]
  set y [expr {$y / [llength $cluster]}]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
  if {$group != "NULL"} {
    $group addInst $inst
  }
  lappend tree_cells $inst
  lappend tree_nets $net
  return [list $x $y [$inst findITerm A]]
}

set level_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set heads {}
foreach name [lsort [array names partition]] {
  set group [$block findGroup $name]
  set nodes $partition($name)
  set level 0
  while {1} {
    set master [lindex $level_masters [expr {min($level, [llength $level_masters] - 1)}]]
    set nodes [lmap cluster [clusters $nodes] {tree_buffer $master $cluster $group}]
    incr level
    if {[llength $nodes] == 1} {
      break
    }
  }
  puts "scan enable: branch $name, $level levels"
  lappend heads {*}$nodes
}

# ROOT
# One strong buffer beside the pad's core pin drives the branch heads.
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set pad_pin $iterm
  }
}
lassign [pin_location $pad_pin] pad_x pad_y
set core [$block getCoreArea]
set inset [expr {round(5.0 * $dbu)}]
set root_x [expr {min(max($pad_x, [$core xMin] + $inset), [$core xMax] - $inset)}]
set root_y [expr {min(max($pad_y, [$core yMin] + $inset), [$core yMax] - $inset)}]
if {[llength $heads] > $tree_fanout} {
  error "scan enable: [llength $heads] branch heads, over $tree_fanout"
}
set top [tree_buffer sg13g2_buf_16 $heads NULL]
set root_buffer [[lindex $top 2] getInst]
$root_buffer setLocation $root_x $root_y
[lindex $top 2] connect $root

foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "scan enable: [llength $tree_cells] buffers in [llength $heads] branches"
