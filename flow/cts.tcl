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

# The cell that drives a net, looked for behind buffers.
proc source_cell {net} {
  while {$net != "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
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
# The rx_clk mux sits at the west end of channel 1. The receive unit's
# registers (framing, the input FIFO's write side) take the west branch and
# the transmit unit's (slot timers, the output FIFO's read side) the east
# branch, wherever the placer put them, and the rx pad registers a branch of
# their own beside the west one. Other registers take the side of the column
# they stand on, and a clock inverter or buffer takes the branch of most of
# what it drives. These three branches hang on one trunk buffer. The tx
# registers have their own buffer at the channel's east end, straight from
# the mux, and tx_clk leaves their tree.
set trunk_y [expr {[channel_middle 1] - 1.89}]
set core_west [microns [[$block getCoreArea] xMin]]
place_inst -name [$rx_mux getName] -location [list [expr {$core_west + 20.0}] $trunk_y]

set tx_registers {}
foreach port [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}] {
  set mux [source_cell [[pad_pin [get_full_name $port] c2p] getNet]]
  lappend tx_registers [source_cell [[$mux findITerm A0] getNet]]
}
# A pad register takes its D pin from an input pad, maybe through buffers
# and pairs of inverters that repair put in.
proc is_pad_register {inst} {
  set data [$inst findITerm D]
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || $data == "NULL"} {
    return 0
  }
  set net [$data getNet]
  while {$net != "NULL"} {
    set source [source_cell $net]
    if {$source == ""} {
      return 0
    }
    set master [[$source getMaster] getName]
    if {![string match sg13g2_inv_* $master]} {
      return [expr {$master == "sg13g2_IOPadIn"}]
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}

set rx_west_cells {u_core.u_rx.*}
set rx_east_cells {u_core.u_tx.*}
proc rx_side {inst} {
  global rx_west_cells rx_east_cells column_middle tx_registers
  if {$inst in $tx_registers} {
    return tx
  }
  if {[is_pad_register $inst]} {
    return pads
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $rx_west_cells {
    if {[string match $pattern $name]} {
      return west
    }
  }
  foreach pattern $rx_east_cells {
    if {[string match $pattern $name]} {
      return east
    }
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(buf|inv)_} $master]} {
    set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
    set count [dict create tx 0 pads 0 west 0 east 0]
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        dict incr count [rx_side [$iterm getInst]]
      }
    }
    set most [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
    if {[dict get $count $most] > 0} {
      return $most
    }
  }
  return [expr {[microns [lindex [$inst getLocation] 0]] > $column_middle ? "east" : "west"}]
}

set branches {tx pads west east}
foreach side $branches {
  set loads($side) {}
}
foreach iterm [$rx_root getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend loads([rx_side [$iterm getInst]]) [sta_pin $iterm]
  }
}
set trunk_x(tx) [expr {$column_east + 25.0}]
set trunk_x(pads) [expr {$core_west + 60.0}]
set trunk_x(west) [expr {$core_west + 40.0}]
set trunk_x(east) [expr {$column_east + 15.0}]
foreach side $branches {
  if {$loads($side) == {}} {
    error "no rx_clk register is on the $side branch"
  }
  set inst [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads($side) \
    -location [list $trunk_x($side) $trunk_y] -buffer_name rx_clk_$side -net_name rx_clk_$side]
  set rx_buffer($side) [$block findInst [get_full_name $inst]]
}
set inst [insert_buffer -buffer_cell sg13g2_buf_16 \
  -load_pins [lmap side {pads west east} {sta_pin [$rx_buffer($side) findITerm A]}] \
  -location [list [expr {$core_west + 30.0}] $trunk_y] -buffer_name rx_clk_trunk -net_name rx_clk_trunk]
set rx_trunk [$block findInst [get_full_name $inst]]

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
# Delay cells go in front of whichever side is early. The west and east
# rx_clk branches meet at the slow corner.
foreach side $branches {
  set rx_${side}_pins {}
}
foreach pin $rx_pins {
  lappend rx_[rx_side [$block findInst [get_full_name [get_property $pin instance]]]]_pins $pin
}
set added {}
set gap {expr {[mean_arrival $rx_east_pins slow] - [mean_arrival $rx_west_pins slow]}}
lappend added {*}[balance [sta_pin [$rx_buffer(west) findITerm A]] [sta_pin [$rx_buffer(east) findITerm A]] rx_clk $gap]

# PORT REGISTERS
# The registers on rx_clk's port paths, the rx pad registers and the tx
# registers, must stay near the mean arrival of all its registers at every
# corner. The trunk of the other branches is delayed until the tx registers
# meet their mean at the slow corner, and then the pad registers' branch
# until they meet it too.
set tx_clock_pins [lmap register $tx_registers {sta_pin [$register findITerm CLK]}]
set rx_rest_pins [concat $rx_west_pins $rx_east_pins]
set gap {expr {[mean_arrival $tx_clock_pins slow] - [mean_arrival $rx_rest_pins slow]}}
lappend added {*}[balance [sta_pin [$rx_trunk findITerm A]] [sta_pin [$rx_buffer(tx) findITerm A]] rx_clk_trunk $gap]
set gap {expr {[mean_arrival $rx_rest_pins slow] - [mean_arrival $rx_pads_pins slow]}}
lappend added {*}[balance [sta_pin [$rx_buffer(pads) findITerm A]] [sta_pin [$rx_trunk findITerm A]] rx_clk_pads $gap]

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
# The tx registers launch on the rising edge that tx_clk forwards, so the
# duty cycle drops out of the window. tx_clk leaves the tx registers' tree
# at the last buffer that all of them share, through a copy of the leaf
# buffer below it and a buf_8 beside the pad, as the data leave through
# their own buf_8. Each output then gets delay cells between its register
# and its mux until its setup and hold slacks, the worse of the two corners
# each, are equal.
set tx_ports [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}]

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "nothing drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_path {register} {
  set path {}
  set inst [clock_driver [$register findITerm CLK]]
  while {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
    set path [linsert $path 0 $inst]
    set inst [clock_driver [$inst findITerm A]]
  }
  return $path
}

set shared [clock_path [lindex $tx_registers 0]]
foreach register [lrange $tx_registers 1 end] {
  set path [clock_path $register]
  set common 0
  while {$common < [llength $shared] && $common < [llength $path] && [lindex $shared $common] == [lindex $path $common]} {
    incr common
  }
  set shared [lrange $shared 0 [expr {$common - 1}]]
}
if {$shared == {}} {
  error "the tx registers share no clock buffer"
}
set tx_tap [lindex $shared end]
set leaf_master [[[clock_driver [[lindex $tx_registers 0] findITerm CLK]] getMaster] getName]
puts "tx_clk leaves at [$tx_tap getName] through a $leaf_master"

set tx_pad_y [microns [[[$tx_pad_input getInst] getBBox] yCenter]]
set core_east [microns [[$block getCoreArea] xMax]]
lassign [$tx_tap getLocation] tap_x tap_y
set tx_leaf [new_cell $leaf_master tx_clk_leaf [list [microns $tap_x] [microns $tap_y]]]
set tx_driver [new_cell sg13g2_buf_8 tx_clk_drive [list [expr {$core_east - 20.0}] $tx_pad_y]]
set leaf_net [odb::dbNet_create $block tx_clk_leaf]
set tx_net [odb::dbNet_create $block tx_clk_forward]
[$tx_leaf findITerm A] connect [[$tx_tap findITerm X] getNet]
[$tx_leaf findITerm X] connect $leaf_net
[$tx_driver findITerm A] connect $leaf_net
[$tx_driver findITerm X] connect $tx_net
$tx_pad_input connect $tx_net
set added [concat $added [list $tx_leaf $tx_driver]]

# Pad drivers beside the pads.
foreach port $tx_ports {
  set pad_input [pad_pin [get_full_name $port] c2p]
  set pad_y [microns [[[$pad_input getInst] getBBox] yCenter]]
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $pad_input] \
    -location [list [expr {$core_east - 20.0}] $pad_y] -buffer_name ${name}_drive -net_name ${name}_drive]
  lappend added [$block findInst [get_full_name $inst]]
}
estimate_parasitics -placement

proc port_gap {port} {
  set setup {}
  set hold {}
  foreach scene {slow fast} {
    lappend setup [worst_slack_to $port $scene max]
    lappend hold [worst_slack_to $port $scene min]
  }
  return [expr {([tcl::mathfunc::min {*}$setup] - [tcl::mathfunc::min {*}$hold]) / 2.0}]
}

foreach port $tx_ports {
  set mux [source_cell [[pad_pin [get_full_name $port] c2p] getNet]]
  set name [string map {[ _ ] {}} [get_full_name $port]]
  lappend added {*}[add_delay [sta_pin [$mux findITerm A0]] ${name}_delay "port_gap [get_full_name $port]"]
}

# Early and late arrival of a rising or falling edge at a pin, over all
# clock edges that reach it.
proc edge_arrivals {pin scene edge} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {[regexp "$edge (-?\[0-9.\]+):(-?\[0-9.\]+)" $line -> first last]} {
      lappend early $first
      lappend late $last
    }
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The window: when the outputs change, counted from tx_clk's rising edge at
# its pin, from the earliest data and latest clock to the latest data and
# earliest clock. The spread is that of the outputs' late arrivals, edge by
# edge.
proc tx_window {scene} {
  global tx_ports
  lassign [edge_arrivals [get_ports tx_clk] $scene r] clock_early clock_late
  set data_early {}
  set data_late {}
  set spread 0.0
  foreach edge {r f} {
    set edge_late {}
    foreach port $tx_ports {
      lassign [edge_arrivals $port $scene $edge] early late
      lappend data_early $early
      lappend edge_late $late
    }
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$edge_late] - [tcl::mathfunc::min {*}$edge_late])}]
    lappend data_late {*}$edge_late
  }
  return [format "tx_clk at its pin %.3f to %.3f ns, outputs change %.3f to %.3f ns after it, spread %.3f ns" \
    $clock_early $clock_late [expr {[tcl::mathfunc::min {*}$data_early] - $clock_late}] \
    [expr {[tcl::mathfunc::max {*}$data_late] - $clock_early}] $spread]
}

# BRANCH REPORT
set report [open $build_dir/4_1_cts.clocks.rpt w]
foreach scene {slow fast} {
  set lines [list \
    [format "rx_clk %s: west %.3f ns, east %.3f ns" $scene \
      [mean_arrival $rx_west_pins $scene] [mean_arrival $rx_east_pins $scene]] \
    [format "rx_clk port registers %s: rx pad registers %.3f ns, tx registers %.3f ns, other registers %.3f ns" $scene \
      [mean_arrival $rx_pads_pins $scene] [mean_arrival $tx_clock_pins $scene] [mean_arrival $rx_rest_pins $scene]] \
    [format "core_clk %s: registers %.3f ns, SRAMs %.3f ns" $scene \
      [mean_arrival $core_pins $scene] [mean_arrival $sram_pins $scene]] \
    [format "tx outputs %s: setup %.3f ns, hold %.3f ns" $scene \
      [worst_slack_to $tx_ports $scene max] [worst_slack_to $tx_ports $scene min]] \
    "tx window $scene: [tx_window $scene]"]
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
foreach inst [concat $added [list $sram_head $test_head $rx_trunk] [lmap side $branches {set rx_buffer($side)}]] {
  set_dont_touch [get_cells [$inst getName]]
}
report_stage 4_1_tree

# REPAIR
repair $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
