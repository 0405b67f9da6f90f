set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# INPUTS
foreach name {BUS_CORNER BUS_DEF BUS_SPEF} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
}
set corner $::env(BUS_CORNER)
set def_file $::env(BUS_DEF)
set spef_file $::env(BUS_SPEF)

# LIBRARIES
# The bond pad view serves every corner. It has no arcs and no load, so it
# moves no figure, but the sign-off reads it and so do we.
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
if {![info exists corner_libs($corner)]} {
  error "BUS_CORNER is $corner, not slow or fast"
}
set libs [concat $corner_libs($corner) [list $root/views/bondpad_70x70.lib]]
foreach file [concat $libs [list $tech_lef] $cell_lefs [list $def_file $spef_file $root/constraints/func.sdc]] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
foreach lib $libs {
  read_liberty $lib
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM COLUMN
# The column spans the SRAMs' x range. SRAMs less than half a channel apart
# form one block, and the gaps between blocks are the channels, numbered
# from the north. Wire
# within the column's x range is counted by the region of the column it
# runs in: north or south of it, in a channel, or in the rows of SRAMs
# (over them, or at their pins and between SRAMs placed back to back).
set sram_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK" && [string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $sram_boxes] == 0} {
  error "no SRAM in $def_file"
}
set column_x0 [tcl::mathfunc::min {*}[lmap box $sram_boxes {lindex $box 0}]]
set column_x1 [tcl::mathfunc::max {*}[lmap box $sram_boxes {lindex $box 2}]]
set blocks {}
foreach box [lsort -integer -decreasing -index 3 $sram_boxes] {
  lassign $box x0 y0 x1 y1
  if {[llength $blocks] > 0 && $y1 + $buffer_channel / 2.0 * $dbu >= [lindex $blocks end 0]} {
    lset blocks end 0 [expr {min([lindex $blocks end 0], $y0)}]
  } else {
    lappend blocks [list $y0 $y1]
  }
}
set regions [list [list north [lindex $blocks 0 1] 1e12]]
for {set k 0} {$k < [llength $blocks]} {incr k} {
  lassign [lindex $blocks $k] y0 y1
  lappend regions [list "SRAM rows" $y0 $y1]
  if {$k + 1 < [llength $blocks]} {
    lappend regions [list "channel $k" [lindex $blocks [expr {$k + 1}] 1] $y0]
  }
}
lappend regions [list south -1e12 [lindex $blocks end 0]]

proc add_column_length {layer from to} {
  global column_x0 column_x1 regions column_length dbu
  lassign $from xa ya
  lassign $to xb yb
  set xlow [expr {max(min($xa, $xb), $column_x0)}]
  set xhigh [expr {min(max($xa, $xb), $column_x1)}]
  if {$xlow > $xhigh} {
    return
  }
  foreach region $regions {
    lassign $region name low high
    if {$ya == $yb} {
      set length [expr {($ya >= $low && $ya < $high) ? $xhigh - $xlow : 0}]
    } else {
      set length [expr {max(0, min(max($ya, $yb), $high) - max(min($ya, $yb), $low))}]
    }
    if {$length > 0} {
      set key [expr {$name == "SRAM rows" ? "SRAM rows on $layer" : $name}]
      if {![info exists column_length($key)]} {
        set column_length($key) 0.0
      }
      set column_length($key) [expr {$column_length($key) + $length / double($dbu)}]
    }
  }
}

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [lrange [split $annotation "\n"] 1 end] {string trim $line}]

# BUSES
# A bus is a chain of groups, from its source through its stations to its
# sink. Each group names instances by a regular expression on their
# unescaped names, and the input pins it takes by another. The source gives
# all its outputs, and each later group takes whatever reaches it through
# logic from any group before it.
set sram_pins {^(A_ADDR|A_DIN|A_MEN|A_WEN|A_REN|A_BM)}
set units {^u_core\.(u_rx|u_syndrome|u_solver|u_chien|u_correct|u_buffers|u_tx)\.}
set buses [list \
  [list "rx input" data [list \
    {pads {^u_pad_rx_(data_[0-9]+|valid|sog)\.u_pad$} {}} \
    {"pad registers" {^u_core\.u_rx\.pad_(data|valid|sog)} {^(D|GATE)$}} \
    {"input FIFO" {^u_core\.u_rx\.u_input_fifo\.} {^(D|GATE)$}}]] \
  [list "write bus" data [list \
    {deinterleaver {^u_core\.u_rx\.wr_(data|addr|en|half)} {}} \
    {"write stations" {^u_core\.u_buffers\.u_buf\[[0-2]\]\.station_} {^(D|GATE)$}} \
    [list SRAMs {^u_core\.u_buffers\.u_buf\[[0-2]\]\.u_sram_[ab]\.u_macro$} $sram_pins]]] \
  [list "read bus" data [list \
    {SRAMs {^u_core\.u_buffers\.u_buf\[[0-2]\]\.u_sram_[ab]\.u_macro$} {}} \
    {"capture flops" {^u_core\.u_buffers\.captured\[} {^(D|GATE)$}} \
    {"merge station" {^u_core\.u_buffers\.rd_data\[} {^(D|GATE)$}} \
    {correction {^u_core\.u_correct\.} {^(D|GATE)$}}]] \
  [list "syndrome handoff" data [list \
    {syndromes {^u_core\.u_syndrome\.g_bank\[[0-9]+\]\.syndromes\[} {}} \
    {solver {^u_core\.u_solver\.} {^(D|GATE)$}}]] \
  [list "error-value path" data [list \
    {"solver handoff" {^u_core\.u_solver\.ho_} {}} \
    {search {^u_core\.u_chien\.} {^(D|GATE)$}}]] \
  [list "tx output" data [list \
    {"output FIFO" {^u_core\.u_tx\.u_output_fifo\.storage\[} {}} \
    {"column register" {^u_core\.u_tx\.column_(data|uncorrectable)} {^(D|GATE)$}} \
    {"pad registers" {^u_core\.u_tx\.tx_(data|valid|sog|uncorrectable)} {^(D|GATE)$}} \
    {pads {^u_pad_tx_(data_[0-9]+|valid|sog|uncorrectable)\.u_pad$} {^c2p$}}]] \
  [list "rx_clk trunk" clock [list \
    {pad {^u_pad_rx_clk\.u_pad$} {}} \
    {"east branch" {^clkbuf_0_rx_clk_east[0-9]*$} {^A$}}]] \
  [list "status" data [list \
    [list units $units {}] \
    {"register file" {^u_core\.u_regs\.} {^(D|GATE)$}}]] \
  [list "register port" data [list \
    {"SPI port" {^u_core\.u_spi\.(write_|read_address)} {}} \
    {"register file" {^u_core\.u_regs\.} {^(D|GATE)$}}]] \
  [list "register read" data [list \
    {"register file" {^u_core\.u_regs\.reg_rd_word} {}} \
    {"SPI port" {^u_core\.u_spi\.} {^(D|GATE)$}}]] \
  [list "transfer bus" data [list \
    {deinterleaver {^u_core\.u_rx\.xfer_} {}} \
    {"syndrome array" {^u_core\.u_syndrome\.} {^(D|GATE)$}}]] \
  [list "read request" data [list \
    {correction {^u_core\.u_correct\.rd_} {}} \
    {"read stations" {^u_core\.u_buffers\.(u_buf\[[0-2]\]\.station_|read_station)} {^(D|GATE)$}}]] \
  [list "error values" data [list \
    {search {^u_core\.u_chien\.ch_} {}} \
    {correction {^u_core\.u_correct\.} {^(D|GATE)$}}]] \
  [list "output FIFO write" data [list \
    {correction {^u_core\.u_correct\.of_} {}} \
    {"output FIFO" {^u_core\.u_tx\.u_output_fifo\.} {^(D|GATE)$}}]]]

# NETLIST INDEX
set names {}
set cells {}
foreach inst [$block getInsts] {
  lappend names [string map {\\ {}} [$inst getName]]
  lappend cells $inst
}

proc group_cells {regexp} {
  global names cells
  set found [lmap index [lsearch -all -regexp $names $regexp] {lindex $cells $index}]
  if {$found == {}} {
    error "no instance matches $regexp"
  }
  return $found
}

# WALKS
proc stops {inst} {
  global stop_master
  set master [$inst getMaster]
  if {![info exists stop_master($master)]} {
    set stop_master($master) [expr {[$master isSequential] || [$master isBlock] || [$master isPad]}]
  }
  return $stop_master($master)
}

proc is_signal {net} {
  return [expr {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}}]
}

proc outputs_of {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [is_signal [$iterm getNet]]} {
      lappend outputs $iterm
    }
  }
  return $outputs
}

# Walks forward from the sources through logic to the sinks, then back from
# the sinks reached, so that only logic between the two counts. With no
# sinks given, every input of a register, macro or pad is one.
proc trace {sources sinks} {
  set sink_set [dict create]
  foreach iterm $sinks {
    dict set sink_set $iterm 1
  }
  set forward [dict create]
  set queue {}
  foreach iterm $sources {
    set net [$iterm getNet]
    if {[is_signal $net] && ![dict exists $forward $net]} {
      dict set forward $net 1
      lappend queue $net
    }
  }
  set reached {}
  set logic [dict create]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    foreach iterm [[lindex $queue $i] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $sink_set $iterm] || ($sinks == {} && [stops $inst])} {
        lappend reached $iterm
      } elseif {![stops $inst] && ![dict exists $logic $inst]} {
        dict set logic $inst 1
        foreach output [outputs_of $inst] {
          if {![dict exists $forward [$output getNet]]} {
            dict set forward [$output getNet] 1
            lappend queue [$output getNet]
          }
        }
      }
    }
  }

  set source_set [dict create]
  foreach iterm $sources {
    dict set source_set $iterm 1
  }
  set used [dict create]
  set nets [dict create]
  set on_bus [dict create]
  set queue $reached
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [[lindex $queue $i] getNet]
    if {[dict exists $nets $net]} {
      continue
    }
    dict set nets $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $source_set $iterm]} {
        dict set used $iterm 1
      } elseif {[dict exists $logic $inst] && ![dict exists $on_bus $inst]} {
        dict set on_bus $inst 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [dict exists $forward [$input getNet]]} {
            lappend queue $input
          }
        }
      }
    }
  }
  return [list [dict keys $used] [lsort -unique $reached] [dict keys $nets] [dict keys $on_bus]]
}

# WIRES
proc add_wire_lengths {net} {
  global dbu layer_length decoder
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return
  }
  $decoder begin $wire
  set last ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set last ""
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last != ""} {
        set layer [[$decoder getLayer] getName]
        if {![info exists layer_length($layer)]} {
          set layer_length($layer) 0.0
        }
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        set layer_length($layer) [expr {$layer_length($layer) + $length / double($dbu)}]
        add_column_length $layer $last $point
      }
      set last $point
    }
  }
}

# TIMING
# One name at a time: a list of names reaches the timer escaped twice.
proc sta_pins {iterms} {
  return [lmap iterm $iterms {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
}

# Worst slack in ns, "cut" where the constraints leave every path unchecked
# (the hold of a crossing), and empty where the timer finds no path.
proc worst_slack_on {delay args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [expr {[$end slack] * 1e9}]
    if {$worst == "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == "" && [find_timing_paths -path_delay $delay -unconstrained -group_path_count 1 {*}$args] != {}} {
    return cut
  }
  return $worst
}

proc worst_of {bus check slacks} {
  set numbers [lsearch -all -inline -not -regexp $slacks {^(cut)?$}]
  if {$numbers != {}} {
    return [format %.3f [tcl::mathfunc::min {*}$numbers]]
  }
  if {"cut" in $slacks} {
    return cut
  }
  error "$bus: no $check check on its paths"
}

# PLACES
proc location {iterm} {
  global dbu
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

proc box {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc stage_text {label iterms} {
  lassign [box [lmap iterm $iterms {location $iterm}]] x0 y0 x1 y1
  return [format "%s %d at x %.0f-%.0f y %.0f-%.0f" $label [llength $iterms] $x0 $x1 $y0 $y1]
}

# TABLE
set decoder [odb::dbWireDecoder]
puts [format "corner %s, SPEF %s" $corner $spef_file]
puts [join {bus width span_um longest_net_um from to stations layers column repeaters setup_ns hold_ns} " | "]
foreach bus $buses {
  lassign $bus bus_name kind groups
  set sources {}
  set counts {}
  set stages {}
  set bus_nets [dict create]
  set bus_cells [dict create]
  set bus_sinks [dict create]
  set setup {}
  set hold {}
  array unset layer_length
  array unset column_length

  # Segments
  foreach group $groups {
    lassign $group label regexp pin_regexp
    set group_cells [group_cells $regexp]
    if {$pin_regexp == {}} {
      foreach inst $group_cells {
        lappend sources {*}[outputs_of $inst]
      }
      continue
    }
    set sinks {}
    foreach inst $group_cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [regexp $pin_regexp [[$iterm getMTerm] getName]]} {
          lappend sinks $iterm
        }
      }
    }
    lassign [trace $sources $sinks] used reached nets logic
    if {$reached == {}} {
      error "$bus_name: nothing reaches the $label"
    }
    if {$stages == {}} {
      lappend stages [stage_text [lindex $groups 0 0] $used]
      lappend counts [llength $used]
    }
    lappend stages [stage_text $label $reached]
    lappend counts [llength $reached]
    foreach net $nets {
      dict set bus_nets $net 1
    }
    foreach inst $logic {
      dict set bus_cells $inst 1
    }
    set pad_sinks {}
    set register_sinks {}
    foreach iterm $reached {
      dict set bus_sinks $iterm 1
      if {[[[$iterm getInst] getMaster] isPad]} {
        lappend pad_sinks $iterm
      } else {
        lappend register_sinks $iterm
      }
      lappend sources {*}[outputs_of [$iterm getInst]]
    }
    set sources [lsort -unique $sources]

    # Segment checks
    if {$kind == "data"} {
      set through [sta_pins $used]
      foreach delay {max min} slacks {setup hold} {
        if {$register_sinks != {}} {
          lappend $slacks [worst_slack_on $delay -through $through -to [sta_pins $register_sinks]]
        }
        if {$pad_sinks != {}} {
          lappend $slacks [worst_slack_on $delay -through $through -through [sta_pins $pad_sinks]]
        }
      }
    }
  }

  # Clock bus checks
  if {$kind == "clock"} {
    set branch_outputs {}
    foreach inst [lsort -unique [lmap iterm $reached {$iterm getInst}]] {
      lappend branch_outputs {*}[outputs_of $inst]
    }
    lassign [trace $branch_outputs {}] branch_used clock_pins
    set data_pins {}
    foreach iterm $clock_pins {
      set data_pin [[$iterm getInst] findITerm D]
      if {$data_pin != "NULL" && [$data_pin getNet] != "NULL"} {
        lappend data_pins $data_pin
      }
    }
    if {$data_pins == {}} {
      error "$bus_name: no register on its end"
    }
    lappend setup [worst_slack_on max -to [sta_pins $data_pins]]
    lappend hold [worst_slack_on min -to [sta_pins $data_pins]]
  }

  # Span and parasitics
  set points {}
  set longest 0.0
  foreach net [dict keys $bus_nets] {
    add_wire_lengths $net
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == ""} {
      continue
    }
    set driver_name [string map {\\ {}} "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    if {$driver_name in $unannotated} {
      error "$bus_name: $driver_name has no parasitics in $spef_file"
    }
    set from [location $driver]
    lappend points $from
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ([dict exists $bus_cells [$iterm getInst]] || [dict exists $bus_sinks $iterm])} {
        set to [location $iterm]
        lappend points $to
        set longest [expr {max($longest, abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1]))}]
      }
    }
  }
  lassign [box $points] x0 y0 x1 y1
  set span [expr {$x1 - $x0 + $y1 - $y0}]

  # Repeaters
  # Synthesis names its cells _N_ and kept cells carry their RTL path, so a
  # buffer or inverter under any other name was placed by the layout.
  set repeaters 0
  set hold_buffers 0
  foreach inst [dict keys $bus_cells] {
    set name [$inst getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && ![regexp {^(_[0-9]+_|u_core\.)} $name]} {
      incr repeaters
      if {[string match hold* $name]} {
        incr hold_buffers
      }
    }
  }

  # Layers
  set total [tcl::mathop::+ 0.0 {*}[lmap layer [array names layer_length] {set layer_length($layer)}]]
  set layers {}
  foreach layer [lsort [array names layer_length]] {
    set share [expr {100.0 * $layer_length($layer) / $total}]
    if {$share >= 0.5} {
      lappend layers [format "%s %.0f%%" $layer $share]
    }
  }

  # Column
  set column {}
  foreach key [lsort [array names column_length]] {
    if {$column_length($key) >= 1.0} {
      lappend column [format "%s %.0f um" $key $column_length($key)]
    }
  }
  if {$column == {}} {
    set column none
  }

  # Row
  set stations [join [lrange $stages 1 end-1] ", "]
  if {$stations == ""} {
    set stations none
  }
  puts [join [list $bus_name [tcl::mathfunc::min {*}$counts] [format %.0f $span] [format %.0f $longest] \
    [lindex $stages 0] [lindex $stages end] $stations [join $layers ", "] [join $column ", "] "$repeaters ($hold_buffers hold)" \
    [worst_of $bus_name setup $setup] [worst_of $bus_name hold $hold]] " | "]
}
