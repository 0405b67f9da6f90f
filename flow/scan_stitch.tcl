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

# A scan output's register drives its pad, maybe through buffers and pairs
# of inverters, and takes its D pin from the test mux that the chain's last
# flop joins.
proc source_through_buffers {net what} {
  set inverted 0
  while {1} {
    set driver [driver_of $net]
    if {$driver == ""} {
      error "no driver behind $what"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      if {$inverted} {
        error "$what is the inverse of [$inst getName]"
      }
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

proc tail_of_port {port} {
  global scan_out_mux_master scan_masters
  set register [source_through_buffers [[[pad_of_port $port] findITerm c2p] getNet] "the pad of $port"]
  if {[$register findITerm D] == "NULL" || [lsearch -exact $scan_masters [[$register getMaster] getName]] >= 0} {
    error "$port is driven by [$register getName], not by a plain pad register"
  }
  set mux [source_through_buffers [[$register findITerm D] getNet] "[$register getName]/D"]
  if {![string match $scan_out_mux_master [[$mux getMaster] getName]]} {
    error "[$register getName] of $port takes D from [$mux getName], not from a test mux"
  }
  return [list $mux $register]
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
  lappend tails [tail_of_port $port]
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
set total [llength $rising]
puts "scan flops: $total"
if {[llength $falling] > 0} {
  error "[llength $falling] scan flops are clocked on the falling edge, and the chains take rising-edge flops only"
}

# PARTITION
# Chains take equal shares. Chain i takes the i-th band of flops counted
# from the south, as its scan input and output pads are the i-th from the
# south.
proc shares {count parts} {
  set result {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend result [expr {($count * ($i + 1)) / $parts - ($count * $i) / $parts}]
  }
  return $result
}

set length [shares $total $scan_chains]
set rising [lsort -real -index 2 $rising]
set rising_at 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set chain_rising($i) [lrange $rising $rising_at [expr {$rising_at + [lindex $length $i] - 1}]]
  incr rising_at [lindex $length $i]
}

# HEAD FLOPS
# A falling-edge flop beside each scan input heads its chain, so that the
# scan input has half a cycle of hold against the first rising-edge flop,
# whatever the tree's insertion delay. One inverter on the rx_clk root
# clocks all eight, next to the rx pad registers, whose branch they join.
proc pad_register_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "D"} {
      return [$iterm getInst]
    }
  }
  error "no pad register on [$net getName]"
}

set rx_pad_net [[[pad_of_port rx_clk] findITerm p2c] getNet]
set rx_root ""
foreach iterm [$rx_pad_net getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] == "A0"} {
    set rx_root [[[$iterm getInst] findITerm X] getNet]
  }
}
if {$rx_root == ""} {
  error "no clock mux behind the rx_clk pad"
}

set head_clock [odb::dbNet_create $block scan_head_clock]
set head_inverter [odb::dbInst_create $block [[ord::get_db] findMaster $scan_head_inverter] scan_head_clock_inv]
[$head_inverter findITerm A] connect $rx_root
[$head_inverter findITerm Y] connect $head_clock
set head_x 0
set head_y 0
for {set i 0} {$i < $scan_chains} {incr i} {
  set head [odb::dbInst_create $block [[ord::get_db] findMaster $scan_head_master] scan_head_$i]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $scan_head_tie] scan_head_tie_$i]
  set tie_net [odb::dbNet_create $block scan_head_tie_net_$i]
  [$tie findITerm L_HI] connect $tie_net
  [$head findITerm RESET_B] connect $tie_net
  [$head findITerm D] connect [lindex $heads $i]
  [$head findITerm CLK] connect $head_clock
  lassign [[pad_register_of [lindex $heads $i]] getLocation] x y
  set x [expr {$x + round($scan_head_offset * $dbu)}]
  foreach inst [list $head $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  set head_x [expr {$head_x + $x}]
  set head_y [expr {$head_y + $y}]
  set head_flop($i) $head
}
$head_inverter setLocation [expr {$head_x / $scan_chains}] [expr {$head_y / $scan_chains}]
$head_inverter setPlacementStatus PLACED
global_connect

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

# CLOCK DOMAINS
# Within a root, the flops on one clock net (a clock gate's output or the
# root itself) are stitched together, and the domains follow each other
# nearest first. The tree builder balances the branches behind different
# gates only coarsely, and run r46g had 149 of its 181 hold buffers at global
# route on chain links between flops of different gates.
proc clock_domains {cells} {
  set domains [dict create]
  foreach cell $cells {
    dict lappend domains [[[lindex $cell 0] findITerm CLK] getNet] $cell
  }
  return [dict values $domains]
}

proc nearest_domain {domains x y} {
  set best 0
  set best_distance inf
  set index 0
  foreach domain $domains {
    set cx [expr {[tcl::mathop::+ {*}[lmap cell $domain {lindex $cell 1}]] / double([llength $domain])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap cell $domain {lindex $cell 2}]] / double([llength $domain])}]
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc net_x {net} {
  set driver [driver_of $net]
  if {$driver == ""} {
    return 0
  }
  return [lindex [[$driver getInst] getLocation] 0]
}

for {set i 0} {$i < $scan_chains} {incr i} {
  set order {}
  set last_x [lindex [$head_flop($i) getLocation] 0]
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
  set last_y [lindex [$head_flop($i) getLocation] 1]
  foreach cells $groups {
    set domains [clock_domains $cells]
    while {[llength $domains] > 0} {
      set next [nearest_domain $domains $last_x $last_y]
      set domain [lindex $domains $next]
      set domains [lreplace $domains $next $next]
      set last [expr {$cells eq [lindex $groups end] && [llength $domains] == 0}]
      set rows [expr {max(1, round(double($scan_rows_per_chain) * [llength $domain] / $band_count))}]
      set part [snake $domain $rows $last_x $last]
      lappend order {*}$part
      lassign [[lindex $part end] getLocation] last_x last_y
    }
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
puts $chains_file "chain\tposition\tinstance\tedge\tscan_in\tscan_out\trole"
proc chain_row {file chain position inst edge role} {
  global scan_in_ports scan_out_ports
  puts $file "$chain\t$position\t[string map {\\ {}} [$inst getName]]\t$edge\t[lindex $scan_in_ports $chain]\t[lindex $scan_out_ports $chain]\t$role"
}
for {set i 0} {$i < $scan_chains} {incr i} {
  chain_row $chains_file $i 0 $head_flop($i) fall head
  set previous [output_net $head_flop($i)]
  set position 1
  foreach inst $chain($i) {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] != "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst]
    chain_row $chains_file $i $position $inst rise scan
    incr position
  }
  lassign [lindex $tails $i] mux register
  set mux_pin [$mux findITerm $scan_out_mux_pin]
  if {[$mux_pin getNet] != "NULL"} {
    lappend released [$mux_pin getNet]
    $mux_pin disconnect
  }
  $mux_pin connect $previous
  chain_row $chains_file $i $position $register rise pad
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
puts "scan chains: [join $lengths { }] scan flops, each with a head flop and a pad register"
if {$unstitched > 0} {
  error "$unstitched scan flops are left out of the chains"
}
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "scan chains are not balanced"
}

save_stage 3_2_stitch
