set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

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

# BINS
# The core in bins of spare_bin sites by one row. Each bin holds the area
# of the globally placed logic over it, and is marked blocked where a
# fixed cell, a halo, a placement blockage, a channel fence or a bus band
# covers it.
set bin_width [expr {$spare_bin * $site_width}]
set bin_x0 [$core xMin]
set bin_y0 [$core yMin]
set bins_x [expr {([$core xMax] - $bin_x0) / $bin_width}]
set bins_y [expr {([$core yMax] - $bin_y0) / $row_height}]

proc bin_range {x0 y0 x1 y1} {
  global bin_x0 bin_y0 bin_width row_height bins_x bins_y
  set i0 [expr {max(0, ($x0 - $bin_x0) / $bin_width)}]
  set i1 [expr {min($bins_x - 1, ($x1 - 1 - $bin_x0) / $bin_width)}]
  set j0 [expr {max(0, ($y0 - $bin_y0) / $row_height)}]
  set j1 [expr {min($bins_y - 1, ($y1 - 1 - $bin_y0) / $row_height)}]
  return [list $i0 $j0 $i1 $j1]
}

array set logic {}
array set blocked {}
proc block_box {x0 y0 x1 y1} {
  global blocked
  lassign [bin_range $x0 $y0 $x1 $y1] i0 j0 i1 j1
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i <= $i1} {incr i} {
      set blocked($i,$j) 1
    }
  }
}

# Rows stop 10 um short of each SRAM, so a bin off every row is blocked.
array set in_row {}
foreach row $rows {
  set box [$row getBBox]
  set j [expr {([$box yMin] - $bin_y0) / $row_height}]
  set i0 [expr {([$box xMin] - $bin_x0 + $bin_width - 1) / $bin_width}]
  set i1 [expr {([$box xMax] - $bin_x0) / $bin_width - 1}]
  for {set i $i0} {$i <= $i1} {incr i} {
    set in_row($i,$j) 1
  }
}
for {set j 0} {$j < $bins_y} {incr j} {
  for {set i 0} {$i < $bins_x} {incr i} {
    if {![info exists in_row($i,$j)]} {
      set blocked($i,$j) 1
    }
  }
}

foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst isFixed] || $status == "FIRM" || [[$inst getMaster] getType] != "CORE"} {
    set halo [$inst getHalo]
    if {$halo != "NULL"} {
      block_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]
    } else {
      block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    continue
  }
  lassign [bin_range [$box xMin] [$box yMin] [$box xMax] [$box yMax]] i0 j0 i1 j1
  set share [expr {double([$box dx]) * [$box dy] / (($i1 - $i0 + 1) * ($j1 - $j0 + 1))}]
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i <= $i1} {incr i} {
      set logic($i,$j) [expr {[info exists logic($i,$j)] ? $logic($i,$j) + $share : $share}]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Each channel's fence holds its buffer's write station and read capture,
# and its write bus enters from the west and its read bus leaves to the
# east: a band spare_bus_margin um above and below the channel, out to
# spare_bus_reach um on either side of the column, stays clear.
set column_west [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} continue
  [$inst getBBox] xMin
}]]
set column_east [tcl::mathfunc::max {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} continue
  [$inst getBBox] xMax
}]]
set channels {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region == "NULL" || ![regexp {^channel_(\d+)$} [$region getName] -> k]} {
    continue
  }
  foreach box [$region getBoundaries] {
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    set margin [to_dbu $spare_bus_margin]
    set reach [to_dbu $spare_bus_reach]
    block_box [expr {$column_west - $reach}] [expr {[$box yMin] - $margin}] \
      [expr {$column_east + $reach}] [expr {[$box yMax] + $margin}]
    dict set channels $k [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[dict size $channels] != 3} {
  error "spares: [dict size $channels] buffer channels found, 3 expected"
}

# The tree stage puts its own cells along the core edge: the tx chains,
# leaves and pad drivers in the east, the scan heads inside the rx pad
# registers and the core_clk heads under the north edge.
set keepout [to_dbu $spare_edge_keepout]
block_box [$core xMin] [$core yMin] [expr {[$core xMin] + $keepout}] [$core yMax]
block_box [expr {[$core xMax] - $keepout}] [$core yMin] [$core xMax] [$core yMax]
block_box [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMin] + $keepout}]
block_box [$core xMin] [expr {[$core yMax] - $keepout}] [$core xMax] [$core yMax]

# Running sums along each row, so that a span's logic and blocked bins take
# one subtraction each.
proc row_sum {j} {
  global bins_x logic blocked logic_sum blocked_sum
  set area 0.0
  set count 0
  set logic_sum(0,$j) 0.0
  set blocked_sum(0,$j) 0
  for {set i 0} {$i < $bins_x} {incr i} {
    if {[info exists logic($i,$j)]} {
      set area [expr {$area + $logic($i,$j)}]
    }
    if {[info exists blocked($i,$j)]} {
      incr count
    }
    set logic_sum([expr {$i + 1}],$j) $area
    set blocked_sum([expr {$i + 1}],$j) $count
  }
}
for {set j 0} {$j < $bins_y} {incr j} {
  row_sum $j
}

# SITE SEARCH
# Within reach of the target point, the nearest free row span whose
# surroundings (spare_window um on each side, two rows above and below)
# hold at most spare_density_cap of placed logic, so that the cluster
# takes whitespace near its point and legalization moves few cells. Where
# no span is that clear, the least dense one.
set span_bins [expr {($cluster_width + $bin_width - 1) / $bin_width}]
proc find_span {x y reach} {
  global bins_x bins_y bin_x0 bin_y0 bin_width row_height span_bins spare_window spare_density_cap logic_sum blocked_sum cluster_width
  set window [expr {round($spare_window * [to_dbu 1] / double($bin_width))}]
  lassign [bin_range [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] i0 j0 i1 j1
  set best {}
  for {set j $j0} {$j <= $j1} {incr j} {
    for {set i $i0} {$i + $span_bins - 1 <= $i1} {incr i} {
      set end [expr {$i + $span_bins}]
      if {$blocked_sum($end,$j) - $blocked_sum($i,$j) > 0} {
        continue
      }
      set area 0.0
      set free 0
      set w0 [expr {max(0, $i - $window)}]
      set w1 [expr {min($bins_x, $end + $window)}]
      for {set k [expr {max(0, $j - 2)}]} {$k <= min($bins_y - 1, $j + 2)} {incr k} {
        set area [expr {$area + $logic_sum($w1,$k) - $logic_sum($w0,$k)}]
        incr free [expr {($w1 - $w0) - ($blocked_sum($w1,$k) - $blocked_sum($w0,$k))}]
      }
      set density [expr {$area / ($free * double($bin_width) * $row_height)}]
      set cx [expr {$bin_x0 + $i * $bin_width + $span_bins * $bin_width / 2}]
      set cy [expr {$bin_y0 + $j * $row_height + $row_height / 2}]

      # The bins at the search box's edge reach past it, so a row or span
      # there can put the cluster's middle beyond reach (1 um in run r49).
      set middle_x [expr {$bin_x0 + $i * $bin_width + $cluster_width / 2.0}]
      if {abs($middle_x - $x) > $reach || abs($cy - $y) > $reach} {
        continue
      }
      set distance [expr {hypot($cx - $x, $cy - $y) / double($reach)}]
      set cost [expr {$density <= $spare_density_cap ? $distance : 10.0 + $density}]
      if {$best == {} || $cost < [lindex $best 0]} {
        set best [list $cost $i $j $density]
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
set cluster_boxes {}
proc place_cluster {name x y reach reason} {
  global block cluster_cells cluster_width table rows bin_x0 bin_y0 bin_width row_height span_bins spare_spacing
  set span [find_span [to_dbu $x] [to_dbu $y] [to_dbu $reach]]
  if {$span == {}} {
    error "spare cluster $name finds no free row span within $reach um of [format %.1f $x] [format %.1f $y] um"
  }
  lassign $span cost i j density
  set x0 [expr {$bin_x0 + $i * $bin_width}]
  set y0 [expr {$bin_y0 + $j * $row_height}]
  set row ""
  foreach candidate $rows {
    if {[[$candidate getBBox] yMin] == $y0} {
      set row $candidate
    }
  }
  if {$row == ""} {
    error "spare cluster $name: no row at [format %.2f [to_um $y0]] um"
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
    $inst setLocation $cell_x $y0
    $inst setPlacementStatus FIRM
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
    lappend table [list $name $inst_name [$master getName] [to_um $cell_x] [to_um $y0] $reason]
    set cell_x [expr {$cell_x + [$master getWidth]}]
  }
  set spacing [to_dbu $spare_spacing]
  block_box [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$cell_x + $spacing}] [expr {$y0 + $row_height + $spacing}]
  lassign [bin_range $x0 [expr {$y0 - $spacing}] $cell_x [expr {$y0 + $row_height + $spacing}]] - k0 - k1
  for {set k $k0} {$k <= $k1} {incr k} {
    row_sum $k
  }
  lappend ::cluster_boxes [list $name $x0 $y0 $cell_x [expr {$y0 + $row_height}]]
  puts [format "spare cluster %s at %.2f %.2f um, %d cells, logic around it %.0f%% (%s)" \
    $name [to_um $x0] [to_um $y0] [expr {$index + $ties}] [expr {100 * $density}] $reason]
}

proc core_point {fx fy} {
  global core
  return [list [to_um [expr {[$core xMin] + $fx * ([$core xMax] - [$core xMin])}]] \
    [to_um [expr {[$core yMin] + $fy * ([$core yMax] - [$core yMin])}]]]
}

# SRAM COLUMN
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} continue
  set inst
}]
set column_x0 [to_um [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] xMin}]]]
set column_x1 [to_um [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] xMax}]]]
set column_y0 [to_um [tcl::mathfunc::min {*}[lmap inst $srams {[$inst getBBox] yMin}]]]
set column_y1 [to_um [tcl::mathfunc::max {*}[lmap inst $srams {[$inst getBBox] yMax}]]]

# GRID
# Each grid tile's cluster takes the whitespace within the tile. A grid
# point inside the column (with its halo) is left out.
lassign $spare_grid columns grid_rows
set tile_reach [expr {min([to_um [$core dx]] / $columns, [to_um [$core dy]] / $grid_rows) / 2}]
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
    place_cluster $name $x $y $tile_reach "grid"
  }
}

# BESIDE THE CHANNELS
# Two clusters for each buffer, at the west and east mouths of its channel,
# where its write station's inputs come in and its read bus leaves. The
# fence and the bus band keep them outside, just above or below the band.
dict for {k box} $channels {
  lassign $box x0 y0 x1 y1
  set y [to_um [expr {($y0 + $y1) / 2}]]
  place_cluster "column_${k}_west" [expr {[to_um $x0] - $spare_search / 2}] $y $spare_search \
    "buffer $k's channel, west mouth"
  place_cluster "column_${k}_east" [expr {[to_um $x1] + $spare_search / 2}] $y $spare_search \
    "buffer $k's channel, east mouth"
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
    place_cluster "${side}_pads_$part" $x $y $spare_search "$side pad registers, $part half"
  }
}

# BESIDE THE LOGIC
# Core coordinates from run r41's placement of the register port, counters
# and drain sequencer.
foreach {name x y reason} $spare_sites {
  place_cluster $name [expr {[to_um [$core xMin]] + $x}] [expr {[to_um [$core yMin]] + $y}] \
    $spare_site_search $reason
}

# COVERAGE
# Distance from each placed logic cell to the nearest cluster's middle.
set centres [lmap box $cluster_boxes {
  lassign $box name x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}]
set distances {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] == "FIRM" || [[$inst getMaster] getType] != "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach centre $centres {
    lassign $centre cx cy
    set nearest [expr {min($nearest, hypot($cx - $x, $cy - $y))}]
  }
  lappend distances [to_um $nearest]
}
set distances [lsort -real $distances]
set count [llength $distances]
set far [llength [lmap distance $distances {if {$distance <= 200.0} continue; set distance}]]
puts [format "spare coverage: %d cells, nearest cluster median %.0f um, 90%% within %.0f um, worst %.0f um, %.1f%% beyond 200 um" \
  $count [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {int(0.9 * $count)}]] \
  [lindex $distances end] [expr {100.0 * $far / $count}]]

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
