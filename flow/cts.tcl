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
# is wanted) shrinks. Returns the cells added. A list of cells in place of
# the default steps finer where an overshoot costs as much as a shortfall.
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_tolerance 0.03
proc add_delay {pin name gap_script {cells {}} {floor ""}} {
  global delay_cells delay_tolerance
  if {$cells == {}} {
    set cells $delay_cells
  }
  set added {}
  set gap [uplevel #0 $gap_script]
  foreach cell $cells {
    while {$gap > $delay_tolerance} {
      set inst [insert_buffer -buffer_cell $cell -load_pins $pin \
        -buffer_name ${name}_[llength $added] -net_name ${name}_[llength $added]]
      set inst [[ord::get_db_block] findInst [get_full_name $inst]]
      estimate_parasitics -placement
      set new_gap [uplevel #0 $gap_script]
      # With a floor, a cell that overshoots below it goes out again and the
      # next finer cell is tried.
      if {abs($new_gap) >= abs($gap) || ($floor != "" && $new_gap < $floor)} {
        drop_buffer $inst
        estimate_parasitics -placement
        break
      }
      lappend added $inst
      set gap $new_gap
    }
  }
  puts [format "%s: %d cells, %.3f ns left" $name [llength $added] $gap]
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
# the mux, and their branch is built by hand below, since tx_clk leaves it.
set trunk_y [expr {[channel_middle 1] - 1.89}]
set core_west [microns [[$block getCoreArea] xMin]]
place_inst -name [$rx_mux getName] -location [list [expr {$core_west + 20.0}] $trunk_y]

set tx_registers {}
foreach port [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}] {
  lappend tx_registers [source_cell [[pad_pin [get_full_name $port] c2p] getNet]]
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
set tx_branch_net [[[$rx_buffer(tx) findITerm X] getNet] getName]
set levels [clock_levels [lmap port {core_clk rx_clk spi_sclk} {[pad_pin $port p2c] getNet}]]
for {set level [tcl::mathfunc::max {*}[dict values $levels]]} {$level >= 0} {incr level -1} {
  set nets [lmap {net depth} $levels {expr {$depth == $level && [$net getName] != $tx_branch_net ? [$net getName] : [continue]}}]
  puts "clock level $level: [llength $nets] nets"
  clock_tree_synthesis -clk_nets $nets {*}$tree_options
}

# TX REGISTER BRANCH
# tx_clk leaves at the middle of a spine along the east pads, through the
# same buffer as each leaf that clocks the tx registers, so that one leaf
# buffer and its wire is all that lies below the tap on either side. The
# registers north and south of the tx_clk pad take leaves of their own,
# contiguous groups of at most tx_leaf_fanout, and the chains on their
# data paths make up the rest per output.
proc shares {count parts} {
  set result {}
  for {set i 0} {$i < $parts} {incr i} {
    lappend result [expr {($count * ($i + 1)) / $parts - ($count * $i) / $parts}]
  }
  return $result
}

set tx_leaf_master sg13g2_buf_8
set tx_leaf_fanout 5
set tx_pad_y [microns [[[$tx_pad_input getInst] getBBox] yCenter]]
set core_east [microns [[$block getCoreArea] xMax]]
set tx_spine_x [expr {$core_east - 15.0}]
set tx_spine_driver [new_cell sg13g2_buf_16 tx_clk_spine [list $tx_spine_x $tx_pad_y]]
set tx_spine_net [odb::dbNet_create $block tx_clk_spine_net]
[$tx_spine_driver findITerm A] connect [$block findNet $tx_branch_net]
[$tx_spine_driver findITerm X] connect $tx_spine_net
set tx_leaves {}
foreach side {north south} {
  set group {}
  foreach register $tx_registers {
    set y [microns [[$register getBBox] yCenter]]
    if {($side == "north") == ($y > $tx_pad_y)} {
      lappend group [list $register $y]
    }
  }
  set group [lsort -real -index 1 $group]
  set count [expr {([llength $group] + $tx_leaf_fanout - 1) / $tx_leaf_fanout}]
  set at 0
  foreach share [shares [llength $group] $count] {
    set members [lrange $group $at [expr {$at + $share - 1}]]
    incr at $share
    set y [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / [llength $members]}]
    set index [llength $tx_leaves]
    set leaf [new_cell $tx_leaf_master tx_clk_leaf_$index [list $tx_spine_x $y]]
    set leaf_net [odb::dbNet_create $block tx_clk_leaf_net_$index]
    [$leaf findITerm A] connect $tx_spine_net
    [$leaf findITerm X] connect $leaf_net
    foreach member $members {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $leaf_net
    }
    lappend tx_leaves $leaf
  }
}
if {[llength [[$block findNet $tx_branch_net] getITerms]] != 2} {
  error "the tx branch net $tx_branch_net drives more than the spine"
}
set tx_driver [new_cell $tx_leaf_master tx_clk_drive [list $tx_spine_x [expr {$tx_pad_y + 10.0}]]]
set tx_net [odb::dbNet_create $block tx_clk_forward]
[$tx_driver findITerm A] connect $tx_spine_net
[$tx_driver findITerm X] connect $tx_net
$tx_pad_input connect $tx_net
puts "tx_clk spine: [llength $tx_leaves] leaves of [join [lmap leaf $tx_leaves {expr {[llength [[[$leaf findITerm X] getNet] getITerms]] - 1}}] { }] registers"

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

set register_pin {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ni [list $sram_head $test_head]} {
    lappend register_pin [sta_pin $iterm]
  }
}
if {[llength $register_pin] != 1} {
  error "core_clk tree has [llength $register_pin] roots"
}

# The SRAMs lead the registers' mean by a set time at the slow corner, which
# widens their read paths and covers their address hold. A lead that ends
# short costs hold buffers at the SRAM inputs at the fast corner, where the
# lead is about 0.4 ns and the inputs' hold slack before repair lies near
# zero, and the SRAM hold margin then pads every input below it. One coarse
# cell on the SRAM side left the lead 0.12 ns short in run r33b, and 162
# SRAM input hold buffers followed. So the SRAM side, when it must wait,
# takes the finer steps and no cell that ends the lead short by more than
# the tolerance; a lead a step long only widens the read paths.
# At 1.0 ns the SRAM inputs' worst hold at the fast corner before repair
# was +0.03 ns (run r46b), against the repair's 0.1 ns SRAM margin, and in
# release 1.4 routing read them 0.1 ns worse still (run r45). The write and
# address paths keep 3.6 ns of setup slack at slow or more, so the lead
# takes 0.3 ns of it, about 0.13 ns at the fast corner.
set sram_lead 1.3
set gap {expr {[mean_arrival $sram_pins slow] - [mean_arrival $core_pins slow] + $sram_lead}}
if {[uplevel #0 $gap] > 0} {
  lappend added {*}[add_delay $register_pin core_clk_delay $gap]
} else {
  lappend added {*}[add_delay [sta_pin [$sram_head findITerm A]] core_clk_wait "expr {-\[$gap\]}" \
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1} [expr {-$delay_tolerance}]]
}

# SHIFT MODE SKEW
# In shift mode core_clk also clocks the registers behind the two muxes,
# through the test head and the rx_clk and spi_sclk trees. The rx_clk tree is
# the deeper one, since its trunk carries the delay that aligns its port
# registers, so its registers would capture about 0.8 ns after the core_clk
# registers at the slow corner, and the chain links between the roots would
# need hold buffers for it. Everything the core_clk root drives but the test
# head, the registers' root and the SRAM branch as balanced above, is
# delayed together until the registers meet the later of the two trees
# behind the muxes at the slow corner, and the earlier mux's test input is
# delayed below until its registers meet them too. Both use the finer steps,
# since a tree that ends late in shift mode costs hold buffers as one that
# ends early does. The delay comes after the test head's branch, so the
# trees behind the muxes keep their shift arrival, and after the SRAM
# balance, in front of both of its sides, so that the SRAMs keep their lead
# and the balance's cells do not change the root's load afterwards. (Run
# r30a delayed the registers' root alone and matched it on the SRAM head,
# which lost 0.07 ns of the lead at the fast corner and took 234 hold
# buffers into the SRAM inputs; run r30b put the delay in front of both
# before the balance, whose cell then unloaded it and left the registers
# 0.1 ns early again.) In functional mode the core_clk registers and SRAMs
# only meet each other, and the crossings and asynchronous inputs, whose
# bounds ignore clock latency and whose hold checks are cut.
set shift_loads {}
foreach iterm [$core_root getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] != $test_head} {
    lappend shift_loads [sta_pin $iterm]
  }
}
set gap {expr {max([mean_arrival $rx_pins shift_slow], [mean_arrival $spi_pins shift_slow]) - [mean_arrival $core_pins shift_slow]}}
set shift_cells {sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1}
lappend added {*}[add_delay $shift_loads core_shift $gap $shift_cells]

# In shift mode the registers behind each mux meet the core_clk registers.
foreach clock {rx spi} mux [list $rx_mux $spi_mux] {
  set gap "expr {\[mean_arrival \$core_pins shift_slow\] - \[mean_arrival \$${clock}_pins shift_slow\]}"
  lappend added {*}[add_delay [sta_pin [$mux findITerm A1]] ${clock}_shift $gap $shift_cells]
}

# TX OUTPUTS
# Each output leaves its register through a chain of delay cells and a
# buf_8 beside its pad. Adding delay at the slow corner costs setup there
# and gains hold at the fast corner, by the chain cells' ratio between the
# corners with the derates (tx_chain_ratio). The chain is centred in the
# range of chain delay that meets both checks with tx_slack_target to spare,
# where the setup margin at slow equals that ratio times the hold margin at
# fast. This stage reads both corners on placement estimates, and the
# routed ECO stage (tx_chains.tcl) sets the final length one output at a
# time as sign-off times it.
set tx_ports [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}]
set tx_chain_ratio 2.6
set tx_slack_target 0.07
set tx_drivers {}
foreach port $tx_ports {
  set pad_input [pad_pin [get_full_name $port] c2p]
  set pad_y [microns [[[$pad_input getInst] getBBox] yCenter]]
  set name [string map {[ _ ] {}} [get_full_name $port]]
  set inst [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [sta_pin $pad_input] \
    -location [list [expr {$core_east - 20.0}] $pad_y] -buffer_name ${name}_drive -net_name ${name}_drive]
  lappend tx_drivers [$block findInst [get_full_name $inst]]
}
estimate_parasitics -placement

proc port_gap {port} {
  global tx_chain_ratio tx_slack_target
  set setup [worst_slack_to $port slow max]
  set hold [worst_slack_to $port fast min]
  return [expr {(($setup - $tx_slack_target) - $tx_chain_ratio * ($hold - $tx_slack_target)) / 2.0}]
}

# Only the cells that the routed stage can edit go into a chain.
set tx_chain_cells {}
set tx_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_1}
foreach port $tx_ports driver $tx_drivers {
  set name [string map {[ _ ] {}} [get_full_name $port]]
  lappend tx_chain_cells {*}[add_delay [sta_pin [$driver findITerm A]] ${name}_delay "port_gap [get_full_name $port]" $tx_cells]
}
lappend added {*}$tx_chain_cells {*}$tx_drivers $tx_spine_driver $tx_driver {*}$tx_leaves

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
foreach inst [concat $tx_registers $tx_chain_cells $tx_drivers $tx_leaves [list $tx_spine_driver $tx_driver]] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}
# CHANNEL LEAVES
# A tree buffer whose loads all stand in one channel is moved into that
# channel and joins its group. The tree builder keeps its buffers out of the
# exclusive fence, and a leaf of one flop in channel 2 stood 196 um south,
# below the SRAM, where its wire went round the SRAM to a clock slew of
# 162 ps at sign-off (run r46h, against 150 ps).
set leaves_moved 0
foreach channel_group [$block getGroups] {
  set channel_region [$channel_group getRegion]
  if {$channel_region == "NULL" || ![regexp {^channel_\d+$} [$channel_region getName]]} {
    continue
  }
  set channel_box [lindex [$channel_region getBoundaries] 0]
  foreach leaf_net [$block getNets] {
    if {[$leaf_net getSigType] != "CLOCK"} {
      continue
    }
    set leaf_driver ""
    set leaf_loads {}
    foreach iterm [$leaf_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      } else {
        lappend leaf_loads [$iterm getInst]
      }
    }
    if {$leaf_driver == "" || $leaf_loads == {} || [$leaf_driver getGroup] == $channel_group || [$leaf_driver isFixed]
        || ![string match sg13g2_buf_* [[$leaf_driver getMaster] getName]]} {
      continue
    }
    set leaf_inside 1
    set leaf_sum_x 0
    set leaf_sum_y 0
    foreach leaf_load $leaf_loads {
      lassign [$leaf_load getLocation] x y
      if {$x < [$channel_box xMin] || $x >= [$channel_box xMax] || $y < [$channel_box yMin] || $y >= [$channel_box yMax]} {
        set leaf_inside 0
        break
      }
      incr leaf_sum_x $x
      incr leaf_sum_y $y
    }
    if {!$leaf_inside} {
      continue
    }
    set x [microns [expr {$leaf_sum_x / [llength $leaf_loads]}]]
    set y [microns [expr {$leaf_sum_y / [llength $leaf_loads]}]]
    place_inst -name [$leaf_driver getName] -location [list $x $y]
    $channel_group addInst $leaf_driver
    puts [format "channel leaf %s moved into %s, beside its %d loads" [$leaf_driver getName] [$channel_region getName] [llength $leaf_loads]]
    incr leaves_moved
  }
}
puts "channel leaves moved: $leaves_moved"
if {$leaves_moved > 0} {
  detailed_placement
  estimate_parasitics -placement
}

report_stage 4_1_tree

# REPAIR
repair $setup_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
