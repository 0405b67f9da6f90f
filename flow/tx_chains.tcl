source [file join [file dirname [info script]] corners.tcl]
open_stage 5_3_eco

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [split $signal_layers -] bottom_layer top_layer
set script_dir [file dirname [info script]]

# TX CHAINS
# Each tx output runs from its pad register through a chain of delay cells
# to the buf_8 beside its pad. The clock-tree stage sized the chains on
# placement estimates with both corners in one session. Here each chain is
# set on the routed layout, timed as sign-off times it: one corner a
# session (tx_timing.tcl), the port nets without wire, the kit's via
# resistance and the corner's capacitance scale.
#
# Adding delay d (slow corner) to a chain costs setup at slow by about
# 1.05 d and gains hold at fast by d / tx_chain_ratio with the derates, so
# the range of chain delay that meets both checks has the width
# setup + tx_chain_ratio * hold, whatever the chain's length. Both checks
# aim at tx_slack_target, so the chain is centred in the narrower range
# that keeps that much of each: where the setup margin equals
# tx_chain_ratio times the hold margin. The distance to that centre is
# ((setup - target) - tx_chain_ratio * (hold - target)) / 2. Centred on zero
# slack instead, hold kept a fifth of the range, and one output that the
# rounds left 0.04 ns setup-side of that centre read +0.069 ns of hold at
# sign-off (run r48b).
set tx_chain_ratio 2.6
set tx_slack_target 0.07
set tx_centre_tolerance 0.03
set tx_rounds 4

# Delay at the slow corner with its late derate, in ns, of each cell that
# may stand in a chain, at a chain's slew and load. The rounds time every
# edit again, so these only choose the edits.
set tx_cell_delay {
  sg13g2_dlygate4sd3_1 0.63
  sg13g2_dlygate4sd2_1 0.34
  sg13g2_dlygate4sd1_1 0.25
  sg13g2_buf_1 0.12
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "nothing drives [$net getName]"
}

proc pad_input {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm c2p]
    }
  }
  error "no pad on port $port"
}

# The chain of a port, from its register to its pad driver: register,
# chain cells in order, driver.
proc tx_chain {port} {
  global tx_cell_delay
  set drive [driver_inst [[pad_input $port] getNet]]
  if {[[$drive getMaster] getName] != "sg13g2_buf_8"} {
    error "pad of $port is driven by [[$drive getMaster] getName], not by its buf_8"
  }
  set cells {}
  set inst [driver_inst [[$drive findITerm A] getNet]]
  while {[$inst findITerm CLK] == "NULL"} {
    if {![dict exists $tx_cell_delay [[$inst getMaster] getName]]} {
      error "chain of $port holds [[$inst getMaster] getName] [$inst getName]"
    }
    set cells [linsert $cells 0 $inst]
    set inst [driver_inst [[$inst findITerm A] getNet]]
  }
  return [list $inst $cells $drive]
}

set tx_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
  expr {[regexp {^tx_(data\[[0-9]+\]|valid|sog|uncorrectable)$} [$bterm getName]] ? [$bterm getName] : [continue]}}]]
if {[llength $tx_ports] != 19} {
  error "[llength $tx_ports] tx outputs found, not 19"
}

# TIMING SESSIONS
proc time_tx {stage} {
  global build_dir script_dir
  set result [dict create]
  foreach corner {slow fast} {
    set tsv $build_dir/$stage.tx_$corner.tsv
    set ::env(TX_STAGE) $stage
    set ::env(TX_CORNER) $corner
    set ::env(TX_OUT) $tsv
    exec {*}$::env(TX_TIMER) [file join $script_dir tx_timing.tcl] > $build_dir/$stage.tx_$corner.log 2>@1
    set in [open $tsv]
    gets $in
    while {[gets $in line] >= 0} {
      lassign [split $line "\t"] port row_corner setup hold
      dict set result $port $corner [list $setup $hold]
    }
    close $in
  }
  return $result
}

proc distance_to_centre {slacks port} {
  global tx_chain_ratio tx_slack_target
  set setup [lindex [dict get $slacks $port slow] 0]
  set hold [lindex [dict get $slacks $port fast] 1]
  return [expr {(($setup - $tx_slack_target) - $tx_chain_ratio * ($hold - $tx_slack_target)) / 2.0}]
}

# EDITS
# The single edit, or pair of edits on different cells, that brings a chain
# nearest its middle: a cell added at the chain's end, a cell taken out, or
# a cell changed for another of the list. Chains of the coarsest cell alone
# need a pair for steps finer than a dlygate4sd1_1.
proc single_edits {cells} {
  global tx_cell_delay
  set edits {}
  foreach {master delay} $tx_cell_delay {
    lappend edits [list add {} $master $delay]
  }
  foreach inst $cells {
    set own [dict get $tx_cell_delay [[$inst getMaster] getName]]
    lappend edits [list remove $inst {} [expr {-$own}]]
    foreach {master delay} $tx_cell_delay {
      if {$master != [[$inst getMaster] getName]} {
        lappend edits [list swap $inst $master [expr {$delay - $own}]]
      }
    }
  }
  return $edits
}

proc best_edits {cells distance} {
  set best {}
  set best_left [expr {abs($distance)}]
  set singles [single_edits $cells]
  foreach first $singles {
    set left [expr {abs($distance - [lindex $first 3])}]
    if {$left < $best_left - 0.005} {
      set best [list $first]
      set best_left $left
    }
    foreach second $singles {
      if {[lindex $first 1] != {} && [lindex $first 1] == [lindex $second 1]} {
        continue
      }
      if {[lindex $first 0] == "add" && [lindex $second 0] == "add"} {
        continue
      }
      set left [expr {abs($distance - [lindex $first 3] - [lindex $second 3])}]
      if {$left < $best_left - 0.005} {
        set best [list $first $second]
        set best_left $left
      }
    }
  }
  return $best
}

# Repair may not touch a chain, its driver or their nets, so the marks come
# off while a chain is edited and go back on its cells as they then stand.
proc chain_protection {insts value} {
  foreach inst $insts {
    $inst setDoNotTouch $value
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch $value
      }
    }
  }
}

set added_count 0
proc add_cell {drive master} {
  global added_count db
  set block [ord::get_db_block]
  set input [$drive findITerm A]
  set net [$input getNet]
  set name tx_trim_$added_count
  incr added_count
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  lassign [$drive getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $input disconnect
  $input connect $new_net
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $new_net
  return $inst
}

proc remove_cell {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] != $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

# ROUNDS
# Each round times the layout as it stands, edits every chain that lies
# further from its middle than the tolerance, and routes what changed.
set report [open $build_dir/5_4_tx.rpt w]
set stage 5_3_eco
for {set round 0} {$round <= $tx_rounds} {incr round} {
  set slacks [time_tx $stage]
  set edits 0
  foreach port $tx_ports {
    lassign [dict get $slacks $port slow] setup_slow hold_slow
    lassign [dict get $slacks $port fast] setup_fast hold_fast
    set distance [distance_to_centre $slacks $port]
    lassign [tx_chain $port] register cells drive
    set line [format "round %d %-20s cells %2d  setup slow %7.3f  hold fast %7.3f  width %7.3f  to centre %7.3f  (hold slow %7.3f, setup fast %7.3f)" \
      $round $port [llength $cells] $setup_slow $hold_fast [expr {$setup_slow + $tx_chain_ratio * $hold_fast}] \
      $distance $hold_slow $setup_fast]
    puts $line
    puts $report $line
    if {$round == $tx_rounds || abs($distance) <= $tx_centre_tolerance} {
      continue
    }
    set chosen [best_edits $cells $distance]
    if {$chosen == {}} {
      continue
    }
    if {$edits == 0} {
      # SNAPSHOT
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
      remove_fillers
      global_route -start_incremental
    }
    chain_protection [list $register {*}$cells $drive] 0
    foreach edit $chosen {
      lassign $edit kind inst master effect
      puts $report "  $port: $kind [expr {$inst == {} ? {} : [$inst getName]}] $master, [format %.3f $effect] ns"
      switch $kind {
        add {add_cell $drive $master}
        remove {remove_cell $inst}
        swap {$inst swapMaster [$db findMaster $master]}
      }
      incr edits
    }
    lassign [tx_chain $port] register cells drive
    chain_protection [list $register {*}$cells $drive] 1
  }
  flush $report
  if {$edits == 0} {
    break
  }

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
        set old $before([[$iterm getInst] getName])
        if {[lindex $old 1] != [[$iterm getInst] getLocation] || [lindex $old 0] != [[[$iterm getInst] getMaster] getName]} {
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
  puts "tx chains: round $round, $edits edits, $touched nets lose their wires"
  global_route -end_incremental

  # ROUTE
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $build_dir/5_4_tx.drc.rpt
  filler_placement $filler_cells
  global_connect
  set stage 5_4_tx_round
  save_stage $stage
}
close $report

# CHAIN RECORD
# The cells of every chain in order, which the check of the final netlist
# compares with.
set out [open $build_dir/tx_chains.tsv w]
puts $out "port\tregister\tchain\tdriver"
foreach port $tx_ports {
  lassign [tx_chain $port] register cells drive
  puts $out [join [list $port [string map {\\ {}} [$register getName]] \
    [join [lmap inst $cells {format %s:%s [$inst getName] [[$inst getMaster] getName]}] " "] [$drive getName]] "\t"]
}
close $out

check_antennas -report_file $build_dir/5_4_tx.antenna.rpt
save_stage 5_4_tx
