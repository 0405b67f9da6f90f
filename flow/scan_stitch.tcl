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
# In shift mode core_clk reaches the rx_clk and spi_sclk roots through their
# clock muxes, so the flops of those roots capture later than core_clk's own.
# A link from an early root into a later one would need hold delay, and one
# from a later root into an earlier one needs none. Each flop's root is the
# port that its clock leads back to through buffers, inverters, delay cells,
# clock gates and the clock muxes' functional input (A0).
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver == ""} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isPad]} {
      set net [[$cell findITerm pad] getNet]
      continue
    }
    if {[string match sg13g2_mux2_* $master]} {
      set next [$cell findITerm A0]
    } elseif {[$cell findITerm CLK] != "NULL"} {
      set next [$cell findITerm CLK]
    } elseif {[$cell findITerm A] != "NULL"} {
      set next [$cell findITerm A]
    } else {
      break
    }
    set net [$next getNet]
  }
  error "no clock root found for [$inst getName]"
}

set rising {}
set falling {}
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
  set root_of($inst) $root
  if {[falling_edge $inst]} {
    lappend falling [list $inst $x $y]
  } else {
    lappend rising [list $inst $x $y]
  }
}
foreach root $scan_root_order {
  set count 0
  foreach inst [array names root_of] {
    if {$root_of($inst) == $root} {
      incr count
    }
  }
  puts "scan flops on $root: $count"
}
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
proc snake {cells rows start_x} {
  if {[llength $cells] == 0} {
    return {}
  }
  set cells [lsort -real -index 2 $cells]
  set xs [lsort -real [lmap cell $cells {lindex $cell 1}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west_first [expr {$start_x <= $middle}]
  if {$west_first == ($rows % 2 == 0)} {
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
  # The rising-edge flops go root by root in scan_root_order, the latest
  # capture first, each root in its own share of the band's rows, so that
  # every link between roots runs from a later root into an earlier one.
  set rising_count [llength $chain_rising($i)]
  foreach root $scan_root_order {
    set cells {}
    foreach cell $chain_rising($i) {
      if {$root_of([lindex $cell 0]) == $root} {
        lappend cells $cell
      }
    }
    if {[llength $cells] == 0} {
      continue
    }
    set rows [expr {max(1, round(double($scan_rows_per_chain) * [llength $cells] / $rising_count))}]
    set walk [snake $cells $rows $last_x]
    lappend order {*}$walk
    set last_x [lindex [[lindex $walk end] getLocation] 0]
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

set released {}
set chains_file [open $build_dir/scan_chains.tsv w]
puts $chains_file "chain\tposition\tinstance\tedge\tscan_in\tscan_out"
for {set i 0} {$i < $scan_chains} {incr i} {
  set previous [lindex $heads $i]
  set position 0
  foreach inst $chain($i) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] != "NULL"} {
      $scan_data disconnect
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
if {$unstitched > 0} {
  error "$unstitched scan flops are left out of the chains"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not balanced"
}

save_stage 3_2_stitch
