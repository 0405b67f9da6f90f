source [file join [file dirname [info script]] load.tcl]
load_design 3_1_gpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set twin $scan_swap
set scan_masters {}
foreach {plain scan} $scan_swap {
  lappend scan_masters $scan
}

# CHAIN ENDS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no pad on port $port"
}

# The scan-out mux is found behind the output pad, through buffers and
# pairs of inverters that repair may have put in.
proc mux_behind_pad {port} {
  global scan_out_mux_master
  set net [[[pad_of_port $port] findITerm c2p] getNet]
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver == ""} {
      error "no driver behind the pad of $port"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match $scan_out_mux_master $master]} {
      if {$inverted} {
        error "$port is the inverse of its scan-out mux"
      }
      return $inst
    }
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      error "$port is driven by $master [$inst getName], not by a scan-out mux"
    }
    set net [[$inst findITerm A] getNet]
  }
}

set heads {}
set tails {}
foreach port $scan_in_ports {
  set net [[[pad_of_port $port] findITerm p2c] getNet]
  if {$net == "NULL"} {
    error "input pad of $port drives nothing"
  }
  lappend heads $net
}
foreach port $scan_out_ports {
  lappend tails [mux_behind_pad $port]
}
if {[llength $heads] != $scan_chains || [llength $tails] != $scan_chains} {
  error "want $scan_chains scan inputs and outputs"
}

# SCAN FLOPS
# A flop is falling-edge when an odd number of inverters lies between its
# clock pin and the first cell that is no buffer or inverter.
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver == ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $inverted
}

# CLOCK ROOTS
# A flop's root is the clock port whose pad its clock pin is fed from, through
# buffers, inverters, delay cells, clock gates (CLK) and the clock muxes'
# functional input (A0). In shift mode the core_clk test clock reaches each
# root through its own tree, so a link between two roots is a path between
# two trees.
proc pad_port_name {pad} {
  foreach iterm [$pad getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] == "SIGNAL" && [llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
  }
  error "pad [$pad getName] has no port"
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net == "NULL"} {
      break
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      set bterms [$net getBTerms]
      if {[llength $bterms] > 0} {
        return [[lindex $bterms 0] getName]
      }
      break
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[$master isPad]} {
      return [pad_port_name $source]
    }
    set name [$master getName]
    if {[string match sg13g2_mux2_* $name]} {
      set next [$source findITerm A0]
    } elseif {[$source findITerm CLK] != "NULL"} {
      set next [$source findITerm CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
      set next [$source findITerm A]
    } else {
      break
    }
    set net [$next getNet]
  }
  error "no clock port found behind [$inst getName]"
}

# Within its band each chain takes its flops root by root in this order, so
# that it crosses between roots at most twice and only from the rx_clk and
# spi_sclk trees into the core_clk tree, which the shift-mode balance leaves
# the earlier at the fast corner. Chains stitched by location alone crossed
# between roots on 251 links, and 131 of the hold buffers of run r31's final
# layout stood on them; with the roots in this order, run r33c had 10 such
# links and no hold buffer on any of them.
set scan_root_order {rx_clk spi_sclk core_clk}

set rising {}
set falling {}
set root_counts [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x + [[$inst getMaster] getWidth] / 2}]
  set y [expr {$y + [[$inst getMaster] getHeight] / 2}]
  set root [clock_root $inst]
  if {[lsearch -exact $scan_root_order $root] < 0} {
    error "[$inst getName] is clocked from $root, which scan_root_order does not list"
  }
  dict incr root_counts $root
  if {[falling_edge $inst]} {
    lappend falling [list $inst $x $y $root]
  } else {
    lappend rising [list $inst $x $y $root]
  }
}
puts "scan flops by clock root: $root_counts"
set total [expr {[llength $rising] + [llength $falling]}]
puts "scan flops: $total, [llength $falling] falling-edge"

# PARTITION
# Chains take equal shares. Falling-edge flops go at the head of each chain:
# a rising-edge flop behind them reads the value that they took half a
# cycle before, so no captured bit is overwritten before it shifts on.
# Chain i takes the i-th band of rising-edge flops counted from the south,
# as its scan input and output pads are the i-th from the south.
proc shares {count parts} {
  set result {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend result [expr {($count * ($i + 1)) / $parts - ($count * $i) / $parts}]
  }
  return $result
}

set length [shares $total $scan_chains]
set falling_share [shares [llength $falling] $scan_chains]
set falling [lsort -real -index 2 $falling]
set rising [lsort -real -index 2 $rising]
set falling_at 0
set rising_at 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set own_falling [lindex $falling_share $i]
  set own_rising [expr {[lindex $length $i] - $own_falling}]
  set chain_falling($i) [lrange $falling $falling_at [expr {$falling_at + $own_falling - 1}]]
  set chain_rising($i) [lrange $rising $rising_at [expr {$rising_at + $own_rising - 1}]]
  incr falling_at $own_falling
  incr rising_at $own_rising
}

# ORDER
# Each band is walked in rows that turn at its ends, and the last row always
# runs west to east, towards the scan-out muxes.
proc snake {cells rows start_x {end_east 1}} {
  if {[llength $cells] == 0} {
    return {}
  }
  set cells [lsort -real -index 2 $cells]
  set xs [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west_first [expr {$start_x <= $middle}]
  if {$end_east && $west_first == ($rows % 2 == 0)} {
    incr rows
  }
  set order {}
  set row_share [shares [llength $cells] $rows]
  set at 0
  for {set r 0} {$r < $rows} {incr r} {
    set row [lrange $cells $at [expr {$at + [lindex $row_share $r] - 1}]]
    incr at [lindex $row_share $r]
    set eastward [expr {($r % 2 == 0) == $west_first}]
    if {$eastward} {
      set row [lsort -real -increasing -index 1 $row]
    } else {
      set row [lsort -real -decreasing -index 1 $row]
    }
    foreach cell $row {
      lappend order [lindex $cell 0]
    }
  }
  return $order
}

proc net_x {net} {
  set driver [driver_of $net]
  if {$driver == ""} {
    return 0
  }
  return [lindex [[$driver getInst] getLocation] 0]
}

for {set i 0} {$i < $scan_chains} {incr i} {
  set order [lmap cell [lsort -real -index 1 $chain_falling($i)] {lindex $cell 0}]
  if {[llength $order] > 0} {
    set last_x [lindex [[lindex $order end] getLocation] 0]
  } else {
    set last_x [net_x [lindex $heads $i]]
  }
  # Each root's share of the band gets rows in proportion to its flops, each
  # starts at the end nearer to where the one before it stopped, and only
  # the last root's snake must end running west to east.
  set band_count [llength $chain_rising($i)]
  set groups {}
  foreach root $scan_root_order {
    set cells [lsearch -all -inline -exact -index 3 $chain_rising($i) $root]
    if {[llength $cells] > 0} {
      lappend groups $cells
    }
  }
  foreach cells $groups {
    set rows [expr {max(1, round(double($scan_rows_per_chain) * [llength $cells] / $band_count))}]
    set part [snake $cells $rows $last_x [expr {$cells eq [lindex $groups end]}]]
    lappend order {*}$part
    set last_x [lindex [[lindex $part end] getLocation] 0]
  }
  # No chain may end on the first stage of a synchronizer.
  for {set at [expr {[llength $order] - 1}]} {$at > 0} {incr at -1} {
    if {![regexp $scan_sync_first_stage [[lindex $order $at] getName]]} {
      break
    }
  }
  if {$at != [llength $order] - 1} {
    set keeper [lindex $order $at]
    set order [lreplace $order $at $at]
    lappend order $keeper
  }
  set chain($i) $order
}

# STITCH
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The last falling-edge flop of a chain is a tx pad register, whose output
# also drives its pad's test mux. Where the chain goes on from it over more
# than scan_isolate_distance, a buffer beside it drives the rest of the way,
# so that the pad's path carries no long wire. The link is a half-cycle path
# in shift mode and needs no hold delay. (Run r33a, without the buffers, left
# links of up to 1.5 mm on these registers, and the spread of the tx outputs
# at the slow corner grew from 0.20 to 1.26 ns at the tree stage.)
set scan_isolate_master sg13g2_buf_1
set scan_isolate_distance 100.0
proc distance_um {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}
set isolated 0

set released {}
set chains_file [open $build_dir/scan_chains.tsv w]
puts $chains_file "chain\tposition\tinstance\tedge\tscan_in\tscan_out"
for {set i 0} {$i < $scan_chains} {incr i} {
  set previous [lindex $heads $i]
  set position 0
  set falling_count [llength $chain_falling($i)]
  foreach inst $chain($i) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] != "NULL"} {
      $scan_data disconnect
    }
    if {$falling_count > 0 && $position == $falling_count
        && [distance_um [lindex $chain($i) [expr {$position - 1}]] $inst] > $scan_isolate_distance} {
      set source [lindex $chain($i) [expr {$position - 1}]]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_isolate_master] "scan_isolate_$i"]
      lassign [$source getLocation] sx sy
      $buffer setLocation $sx $sy
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $previous
      set previous [odb::dbNet_create $block "scan_isolate_${i}_out"]
      [$buffer findITerm X] connect $previous
      $buffer setDoNotTouch 1
      incr isolated
    }
    $scan_data connect $previous
    set previous [output_net $inst]
    set edge [expr {[lsearch -exact [lmap cell $chain_falling($i) {lindex $cell 0}] $inst] >= 0 ? "fall" : "rise"}]
    puts $chains_file "$i\t$position\t[string map {\\ {}} [$inst getName]]\t$edge\t[lindex $scan_in_ports $i]\t[lindex $scan_out_ports $i]"
    incr position
  }
  set mux_pin [[lindex $tails $i] findITerm $scan_out_mux_pin]
  if {[$mux_pin getNet] != "NULL"} {
    lappend released [$mux_pin getNet]
    $mux_pin disconnect
  }
  $mux_pin connect $previous
}
close $chains_file
if {$isolated > 0} {
  global_connect
}

# Tie cells and buffers that fed only the scan-out muxes' spare inputs go.
foreach net [lsort -unique $released] {
  while {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[lindex [$net getITerms] 0] getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
      break
    }
    set input [$inst findITerm A]
    set next [expr {$input == "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# CHECKS
set unstitched 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    if {[[$inst findITerm SCD] getNet] == "NULL"} {
      incr unstitched
    }
  }
}
set lengths {}
for {set i 0} {$i < $scan_chains} {incr i} {
  lappend lengths [llength $chain($i)]
}
puts "scan chains: [join $lengths { }]"
puts "scan links from a tx pad register buffered: $isolated"
if {$unstitched > 0} {
  error "$unstitched scan flops are left out of the chains"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not balanced"
}

save_stage 3_2_stitch
