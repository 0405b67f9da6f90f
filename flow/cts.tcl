source [file join [file dirname [info script]] corners.tcl]
open_stage 3_3_place 0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc pad_pin {port pin} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  error "no pad on port $port"
}

proc mux_behind {net} {
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "no clock mux on [$net getName]"
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  place_inst -name $name -location $location
  return $inst
}

# Takes a buffer out again and joins its loads to its input net.
proc drop_buffer {inst} {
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

# Puts delay cells in front of one pin, the longest that still helps first,
# while the gap (what the script returns, in ns, above zero while more delay
# is wanted) shrinks. Returns the cells added.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_tolerance 0.03
proc add_delay {pin name gap_script} {
  global delay_cells delay_tolerance
  set added {}
  set gap [uplevel #0 $gap_script]
  foreach cell $delay_cells {
    while {$gap > $delay_tolerance} {
      set inst [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${name}_[llength $added] -net_name ${name}_[llength $added]]
      set inst [[ord::get_db_block] findInst [get_full_name $inst]]
      estimate_parasitics -placement
      set new_gap [uplevel #0 $gap_script]
      if {abs($new_gap) >= abs($gap)} {
        drop_buffer $inst
        estimate_parasitics -placement
        break
      }
      lappend added $inst
      set gap $new_gap
    }
  }
  return $added
}

# Delays the side that is early: the first pin when the gap is above zero,
# the second when it is below.
proc balance {early_pin late_pin name gap_script} {
  set gap [uplevel #0 $gap_script]
  if {$gap > 0} {
    return [add_delay $early_pin ${name}_delay $gap_script]
  }
  return [add_delay $late_pin ${name}_wait "expr {-\[$gap_script\]}"]
}

# CLOCK ROOTS
set core_root [[pad_pin core_clk p2c] getNet]
set rx_mux [mux_behind [[pad_pin rx_clk p2c] getNet]]
set spi_mux [mux_behind [[pad_pin spi_sclk p2c] getNet]]
set rx_root [[$rx_mux findITerm X] getNet]
set core_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_property $pin instance] ref_name] != $sram_master} {
    lappend core_pins $pin
  }
}
set rx_pins [all_registers -clock rx_clk -edge_triggered -clock_pins]
set spi_pins [all_registers -clock spi_sclk -edge_triggered -clock_pins]

# COLUMN AND CHANNELS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} {
    lappend srams $inst
  }
}
set column_west [tcl::mathfunc::min {*}[lmap inst $srams {microns [[$inst getBBox] xMin]}]]
set column_east [tcl::mathfunc::max {*}[lmap inst $srams {microns [[$inst getBBox] xMax]}]]
set column_middle [expr {($column_west + $column_east) / 2.0}]

proc channel_middle {index} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp [format {u_buf\\?\[%d\\?\]\.u_sram_(a|b)\.} $index] [$inst getName] -> half]} {
      set edge($half) [expr {$half == "a" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
    }
  }
  return [microns [expr {($edge(a) + $edge(b)) / 2.0}]]
}

# PINS KEPT OUT OF THE TREES
# The SRAM clock pins, the tx_clk pad and the muxes' core_clk inputs leave
# the clock network while the trees are built, and get their own branches
# afterwards. The tree builder would otherwise balance the registers against
# the SRAMs, and core_clk against the trees behind the muxes, which only
# shift mode uses.
foreach inst $srams {
  [$inst findITerm A_CLK] disconnect
}
foreach mux [list $rx_mux $spi_mux] {
  [$mux findITerm A1] disconnect
}
set tx_pad_input [pad_pin tx_clk c2p]
set net [$tx_pad_input getNet]
$tx_pad_input disconnect
while {[llength [$net getITerms]] == 1 && [$net getBTerms] == ""} {
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    break
  }
  set next [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  set net $next
}

# RX CLOCK TRUNK
# The rx_clk mux sits at the west end of channel 1. It drives one buffer for
# the registers west of the SRAM column, and one at the channel's east end
# for those east of it and for the tx_clk forward point.
set trunk_y [expr {[channel_middle 1] - 1.89}]
set core_west [microns [[$block getCoreArea] xMin]]
place_inst -name [$rx_mux getName] -location [list [expr {$core_west + 20.0}] $trunk_y]

set loads(west) {}
set loads(east) {}
foreach iterm [$rx_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend loads([expr {[microns $x] > $column_middle ? "east" : "west"}]) [sta_pin $iterm]
  }
}
set trunk_x(west) [expr {$core_west + 40.0}]
set trunk_x(east) [expr {$column_east + 15.0}]
foreach side {west east} {
  set rx_buffer($side) ""
  if {$loads($side) != {}} {
    set inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads($side) \
      -location [list $trunk_x($side) $trunk_y] -buffer_name rx_clk_$side -net_name rx_clk_$side]
    set rx_buffer($side) [$block findInst [get_full_name $inst]]
  }
}
if {$rx_buffer(east) == ""} {
  error "no rx_clk register lies east of the SRAM column"
}
set rx_east [[$rx_buffer(east) findITerm X] getNet]

# TREES
# Given a list of nets, the tree builder leaves the nets behind gates,
# clock gates, inverters and buffers alone, so every net of the clock network
# is listed, level by level from the registers up. Each call then balances
# its trees against the delay already built below them.
proc clock_levels {roots} {
  set level 0
  set frontier $roots
  set found {}
  while {$frontier != {}} {
    set next {}
    foreach net $frontier {
      dict set found $net $level
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set output ""
        if {[regexp {^sg13g2_buf_} $master] && $pin == "A"} {
          set output [$inst findITerm X]
        } elseif {[regexp {^sg13g2_inv_} $master] && $pin == "A"} {
          set output [$inst findITerm Y]
        } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin == "CLK"} {
          set output [$inst findITerm GCLK]
        } elseif {[regexp {^sg13g2_mux2_} $master] && $pin in {A0 A1}} {
          set output [$inst findITerm X]
        }
        if {$output != "" && [$output getNet] != "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier [lsort -unique $next]
    incr level
  }
  return $found
}

set tree_max_skew 0.25
set tree_options [list -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_size 8 -no_gate_clones -max_skew $tree_max_skew]
set levels [clock_levels [lmap port {core_clk rx_clk spi_sclk} {[pad_pin $port p2c] getNet}]]
for {set level [tcl::mathfunc::max {*}[dict values $levels]]} {$level >= 0} {incr level -1} {
  set nets [lmap {net depth} $levels {expr {$depth == $level ? [$net getName] : [continue]}}]
  puts "clock level $level: [llength $nets] nets"
  clock_tree_synthesis -clk_nets $nets {*}$tree_options
}

# SRAM AND TEST CLOCK BRANCHES
# Head buffers under the core_clk pad drive the six A_CLK pins and the two
# muxes' core_clk inputs, and the tree builder buffers these nets on its own.
set core_pad_x [microns [[[[pad_pin core_clk p2c] getInst] getBBox] xCenter]]
set head_y [expr {[microns [[$block getCoreArea] yMax]] - 10.0}]
set sram_head [new_cell sg13g2_buf_16 sram_clk_head [list [expr {$core_pad_x + 20.0}] $head_y]]
set test_head [new_cell sg13g2_buf_8 test_clk_head [list [expr {$core_pad_x - 30.0}] $head_y]]
set sram_net [odb::dbNet_create $block sram_clk]
set test_net [odb::dbNet_create $block test_clk]
[$sram_head findITerm A] connect $core_root
[$sram_head findITerm X] connect $sram_net
[$test_head findITerm A] connect $core_root
[$test_head findITerm X] connect $test_net
set sram_pins {}
foreach inst $srams {
  [$inst findITerm A_CLK] connect $sram_net
  lappend sram_pins [sta_pin [$inst findITerm A_CLK]]
}
foreach mux [list $rx_mux $spi_mux] {
  [$mux findITerm A1] connect $test_net
}
clock_tree_synthesis -clk_nets [list sram_clk test_clk] {*}$tree_options

set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# BRANCH BALANCE
# Delay cells go in front of whichever side is early. The rx_clk branches
# east and west of the column meet at the slow corner.
set rx_east_pins {}
set rx_west_pins {}
foreach pin $rx_pins {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {[microns [lindex [$inst getLocation] 0]] > $column_middle} {
    lappend rx_east_pins $pin
  } else {
    lappend rx_west_pins $pin
  }
}
set added {}
if {$rx_buffer(west) != ""} {
  set gap {expr {[mean_arrival $rx_east_pins slow] - [mean_arrival $rx_west_pins slow]}}
  lappend added {*}[balance [sta_pin [$rx_buffer(west) findITerm A]] [sta_pin [$rx_buffer(east) findITerm A]] rx_clk $gap]
}

# The SRAMs lead the registers' mean by a set time at the slow corner, which
# widens their read paths and covers their address hold.
set sram_lead 1.0
set gap {expr {[mean_arrival $sram_pins slow] - [mean_arrival $core_pins slow] + $sram_lead}}
set register_pin {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ni [list $sram_head $test_head]} {
    lappend register_pin [sta_pin $iterm]
  }
}
if {[llength $register_pin] != 1} {
  error "core_clk tree has [llength $register_pin] roots"
}
lappend added {*}[balance $register_pin [sta_pin [$sram_head findITerm A]] core_clk $gap]

# In shift mode the registers behind each mux meet the core_clk registers.
foreach clock {rx spi} mux [list $rx_mux $spi_mux] {
  set gap "expr {\[mean_arrival \$core_pins shift_slow\] - \[mean_arrival \$${clock}_pins shift_slow\]}"
  lappend added {*}[add_delay [sta_pin [$mux findITerm A1]] ${clock}_shift $gap]
}

# TX CLOCK
# tx_clk leaves the east branch through delay cells and a buffer that drives
# the pad. Setup and hold of the tx outputs pull against each other, so the
# chain ends where the worse of them, over both corners, is best.
set tx_ports [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}]
proc tx_gap {} {
  global tx_ports
  set setup {}
  set hold {}
  foreach scene {slow fast} {
    lappend setup [worst_slack_to $tx_ports $scene max]
    lappend hold [worst_slack_to $tx_ports $scene min]
  }
  return [expr {([tcl::mathfunc::min {*}$hold] - [tcl::mathfunc::min {*}$setup]) / 2.0}]
}

set tx_pad_y [microns [[[$tx_pad_input getInst] getBBox] yCenter]]
set core_east [microns [[$block getCoreArea] xMax]]
set tx_driver [new_cell sg13g2_buf_8 tx_clk_drive [list [expr {$core_east - 20.0}] $tx_pad_y]]
set tx_net [odb::dbNet_create $block tx_clk_forward]
[$tx_driver findITerm A] connect $rx_east
[$tx_driver findITerm X] connect $tx_net
$tx_pad_input connect $tx_net
estimate_parasitics -placement
lappend added {*}[add_delay [sta_pin [$tx_driver findITerm A]] tx_clk_delay {tx_gap}]

# BRANCH REPORT
set report [open $build_dir/4_1_cts.clocks.rpt w]
foreach scene {slow fast} {
  set lines [list \
    [format "rx_clk %s: west %.3f ns, east %.3f ns" $scene \
      [expr {$rx_west_pins == {} ? 0.0 : [mean_arrival $rx_west_pins $scene]}] [mean_arrival $rx_east_pins $scene]] \
    [format "core_clk %s: registers %.3f ns, SRAMs %.3f ns" $scene \
      [mean_arrival $core_pins $scene] [mean_arrival $sram_pins $scene]] \
    [format "tx outputs %s: setup %.3f ns, hold %.3f ns" $scene \
      [worst_slack_to $tx_ports $scene max] [worst_slack_to $tx_ports $scene min]]]
  foreach line $lines {
    puts $line
    puts $report $line
  }
}
foreach scene {shift_slow shift_fast} {
  set line [format "shift %s: core_clk %.3f ns, rx_clk registers %.3f ns, spi_sclk registers %.3f ns" $scene \
    [mean_arrival $core_pins $scene] [mean_arrival $rx_pins $scene] [mean_arrival $spi_pins $scene]]
  puts $line
  puts $report $line
}
close $report

# Repair leaves the hand-built cells alone.
foreach inst [concat $added [list $sram_head $test_head $tx_driver $rx_buffer(east)]] {
  set_dont_touch [get_cells [$inst getName]]
}
if {$rx_buffer(west) != ""} {
  set_dont_touch [get_cells [$rx_buffer(west) getName]]
}
report_stage 4_1_tree

# REPAIR
repair $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
