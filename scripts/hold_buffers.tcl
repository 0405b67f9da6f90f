set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# INPUTS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
set design_file [setting HOLD_DESIGN]
set corner [setting HOLD_CORNER slow]
set spef_file [setting HOLD_SPEF]
set strict [setting HOLD_STRICT 0]
set sample_count [setting HOLD_SAMPLE 5]
set list_buffers [setting HOLD_LIST 1]
set list_paths [setting HOLD_PATHS 0]
if {$design_file == ""} {
  error "HOLD_DESIGN is not set"
}

set corner_libs(slow) $slow_libs
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
if {![info exists corner_libs($corner)]} {
  error "HOLD_CORNER is $corner, not slow or fast"
}
set libs [concat $corner_libs($corner) [list $root/views/bondpad_70x70.lib]]
set mode_sdc [dict create \
  func [setting HOLD_FUNC_SDC $root/constraints/func.sdc] \
  shift [setting HOLD_SHIFT_SDC $root/constraints/shift.sdc]]

set inputs [concat $libs [list $design_file]]
if {[file extension $design_file] != ".odb"} {
  lappend inputs $tech_lef {*}$cell_lefs
}
if {$spef_file != ""} {
  lappend inputs $spef_file {*}[dict values $mode_sdc]
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}

# LAYOUT
foreach lib $libs {
  read_liberty $lib
}
if {[file extension $design_file] == ".odb"} {
  read_db $design_file
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $design_file
}
set block [ord::get_db_block]

# NETLIST HELPERS
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc pin_name {iterm} {
  return "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc is_signal {net} {
  return [expr {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}}]
}

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc stops {inst} {
  global stop_master
  set master [$inst getMaster]
  if {![info exists stop_master($master)]} {
    set stop_master($master) [expr {[$master isSequential] || [$master isBlock] || [$master isPad]}]
  }
  return $stop_master($master)
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc inputs_of {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm isInputSignal] && [is_signal [$iterm getNet]] ? $iterm : [continue]}
  }]
}

proc outputs_of {inst} {
  return [lmap iterm [$inst getITerms] {
    expr {[$iterm isOutputSignal] && [is_signal [$iterm getNet]] ? $iterm : [continue]}
  }]
}

# The port on the outside of a pad cell.
proc pad_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[is_signal $net]} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return ""
}

# The settings' port patterns take brackets literally, as get_ports does.
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      return 1
    }
  }
  return 0
}

# The cell behind a net, looked for behind buffers, delay cells and hold
# buffers.
proc source_behind {net} {
  while {[is_signal $net]} {
    set driver [driver_of $net]
    if {$driver == ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# HOLD BUFFERS
# The repair names each buffer it inserts for hold hold<N>.
set hold_buffers {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  if {[$inst findITerm A] == "NULL" || [$inst findITerm X] == "NULL"
      || [llength [inputs_of $inst]] != 1 || [llength [outputs_of $inst]] != 1} {
    error "[$inst getName] ([[$inst getMaster] getName]) is not a connected buffer"
  }
  lappend hold_buffers $inst
}
if {$hold_buffers == {}} {
  error "no hold buffer (hold<N>) in $design_file"
}
set hold_buffers [lsort -command {apply {{a b} {
  expr {[string range [$a getName] 4 end] - [string range [$b getName] 4 end]}
}}} $hold_buffers]

# PORT CELLS
set rx_pads [dict create]
set tx_pads [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isPad]} {
    continue
  }
  set port [pad_port $inst]
  if {[matches_any $port $pad_register_inputs]} {
    dict set rx_pads $inst $port
  } elseif {[matches_any $port $pad_register_outputs]} {
    dict set tx_pads $inst $port
  }
}
if {[dict size $rx_pads] == 0 || [dict size $tx_pads] == 0} {
  error "found [dict size $rx_pads] rx and [dict size $tx_pads] tx pads"
}

# A tx pad register drives its pad through the output's delay chain and
# pad driver.
set tx_registers [dict create]
dict for {pad port} $tx_pads {
  set register [source_behind [[$pad findITerm c2p] getNet]]
  if {$register == "" || ![[$register getMaster] isSequential]} {
    error "no register behind the $port pad"
  }
  dict set tx_registers $register $port
}

# CLOCK ROOTS
# Each register's clock is followed back to its pad through buffers,
# inverters, delay cells, clock gates (CLK) and the clock muxes' functional
# input (A0, test_mode low), so that every register counts in its own
# functional domain.
set clock_nets [dict create]
proc clock_root {iterm} {
  global clock_nets clock_of_net
  set net [$iterm getNet]
  set walked {}
  set root unknown
  while {[is_signal $net]} {
    if {[info exists clock_of_net($net)]} {
      set root $clock_of_net($net)
      break
    }
    lappend walked $net
    dict set clock_nets $net 1
    set driver [driver_of $net]
    if {$driver == ""} {
      set bterms [$net getBTerms]
      set root [expr {$bterms == {} ? "unknown" : [[lindex $bterms 0] getName]}]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isPad]} {
      set root [pad_port $inst]
      break
    }
    if {[string match sg13g2_mux2_* [$master getName]]} {
      set next [$inst findITerm A0]
    } elseif {[$inst findITerm CLK] != "NULL"} {
      set next [$inst findITerm CLK]
    } else {
      set next [inputs_of $inst]
      if {[llength $next] != 1} {
        break
      }
    }
    set net [$next getNet]
  }
  foreach net $walked {
    set clock_of_net($net) $root
  }
  return $root
}

set register_clock [dict create]
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  dict set register_clock [$iterm getInst] [clock_root $iterm]
  dict set clock_pin_of [plain [[$iterm getInst] getName]] $pin
}
foreach inst [$block getInsts] {
  set gate_clock [$inst findITerm GCLK]
  if {$gate_clock != "NULL" && [$inst findITerm CLK] != "NULL"} {
    dict set register_clock $inst [clock_root [$inst findITerm CLK]]
  }
}
set clock_counts [dict create]
dict for {inst clock} $register_clock {
  dict incr clock_counts $clock
}

proc clock_of {inst} {
  global register_clock
  if {[dict exists $register_clock $inst]} {
    return [dict get $register_clock $inst]
  }
  return ""
}

# CONES
# Forward from a net through logic to the inputs of registers, macros and
# pads, and back from a net to their outputs. Each net keeps a summary:
# flags, clocks and the pins found, up to a limit.
set pin_limit 64
proc merge {summary other} {
  global pin_limit
  foreach key {flags clocks} {
    dict set summary $key [lsort -unique [concat [dict get $summary $key] [dict get $other $key]]]
  }
  set pins [lsort -unique [concat [dict get $summary pins] [dict get $other pins]]]
  dict set summary more [expr {[dict get $summary more] || [dict get $other more] || [llength $pins] > $pin_limit}]
  dict set summary pins [lrange $pins 0 [expr {$pin_limit - 1}]]
  return $summary
}

proc empty_summary {} {
  return [dict create flags {} clocks {} pins {} more 0]
}

proc forward {net} {
  global forward_of clock_nets sram_master tx_registers tx_pads
  if {[info exists forward_of($net)]} {
    return $forward_of($net)
  }
  set summary [empty_summary]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[stops $inst]} {
      set flags {}
      set master [[$inst getMaster] getName]
      if {$master == $sram_master} {
        lappend flags sram
      }
      if {$pin in {SCD SI}} {
        lappend flags scan
      }
      if {[dict exists $tx_registers $inst] || [dict exists $tx_pads $inst]} {
        lappend flags tx
      }
      if {[regexp {^u_core\.u_spi\.} [plain [$inst getName]]]} {
        lappend flags spi
      }
      set clock [clock_of $inst]
      set summary [merge $summary [dict create flags $flags clocks [expr {$clock == "" ? {} : [list $clock]}] \
        pins [list [pin_name $iterm]] more 0]]
      continue
    }
    foreach output [outputs_of $inst] {
      set next [$output getNet]
      if {[dict exists $clock_nets $next]} {
        set summary [merge $summary [dict create flags clock clocks {} pins [list [pin_name $output]] more 0]]
      } else {
        set summary [merge $summary [forward $next]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set summary [merge $summary [dict create flags port clocks {} pins [list [$bterm getName]] more 0]]
  }
  set forward_of($net) $summary
  return $summary
}

proc backward {net} {
  global backward_of rx_pads
  if {[info exists backward_of($net)]} {
    return $backward_of($net)
  }
  set summary [empty_summary]
  set driver [driver_of $net]
  if {$driver == ""} {
    foreach bterm [$net getBTerms] {
      set summary [merge $summary [dict create flags port clocks {} pins [list [$bterm getName]] more 0]]
    }
  } else {
    set inst [$driver getInst]
    if {[stops $inst]} {
      set flags {}
      if {[dict exists $rx_pads $inst]} {
        lappend flags rx
      }
      if {[regexp {^u_core\.u_regs\.reg_rd_word} [plain [$inst getName]]]} {
        lappend flags read_word
      }
      set clock [clock_of $inst]
      set summary [dict create flags $flags clocks [expr {$clock == "" ? {} : [list $clock]}] \
        pins [list [pin_name $driver]] more 0]
    } elseif {[inputs_of $inst] == {}} {
      set summary [dict create flags constant clocks {} pins [list [pin_name $driver]] more 0]
    } else {
      foreach input [inputs_of $inst] {
        set summary [merge $summary [backward [$input getNet]]]
      }
    }
  }
  set backward_of($net) $summary
  return $summary
}

# CHAINS
# The run of hold buffers that a buffer stands in: the driver in front of
# its first buffer and the pins behind its last ones.
proc chain_driver {inst} {
  set count 0
  while {1} {
    set driver [driver_of [[$inst findITerm A] getNet]]
    if {$driver == "" || ![is_hold [$driver getInst]]} {
      break
    }
    set inst [$driver getInst]
    incr count
  }
  return [list [expr {$driver == "" ? "none" : [pin_name $driver]}] $count]
}

proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [[[lindex $queue $i] findITerm X] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend sinks [pin_name $iterm]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [$bterm getName]
    }
  }
  return [list [lsort -unique $sinks] [expr {[llength $queue] - 1}]]
}

# CLASSES
# A buffer takes the first class whose test its paths meet. It sits on a
# crossing where its launching and capturing registers name more than one
# clock between them.
set classes {sram scan rx_pad tx_pad read_bus crossing core unclassified}
set class_title [dict create \
  sram "SRAM inputs" \
  scan "scan paths (SCD)" \
  rx_pad "rx pad paths" \
  tx_pad "tx pad paths" \
  read_bus "register read bus" \
  crossing "clock-domain crossings" \
  core "other core paths" \
  unclassified "unclassified"]

proc tests_met {ends starts} {
  set met {}
  set end_flags [dict get $ends flags]
  set start_flags [dict get $starts flags]
  set end_clocks [dict get $ends clocks]
  set start_clocks [dict get $starts clocks]
  if {[dict get $ends pins] == {} || [dict get $starts pins] == {}
      || "unknown" in [concat $end_clocks $start_clocks]} {
    return unclassified
  }
  if {"sram" in $end_flags} {
    lappend met sram
  }
  if {"scan" in $end_flags} {
    lappend met scan
  }
  if {"rx" in $start_flags} {
    lappend met rx_pad
  }
  if {"tx" in $end_flags} {
    lappend met tx_pad
  }
  if {"read_word" in $start_flags && "spi" in $end_flags} {
    lappend met read_bus
  }
  if {$start_clocks != {} && $end_clocks != {} && [llength [lsort -unique [concat $start_clocks $end_clocks]]] > 1} {
    lappend met crossing
  }
  if {$met == {}} {
    lappend met core
  }
  return $met
}

foreach class $classes {
  set members($class) {}
  set touching($class) 0
  set chains($class) [dict create]
}
set records [dict create]
foreach inst $hold_buffers {
  set ends [forward [[$inst findITerm X] getNet]]
  set starts [backward [[$inst findITerm A] getNet]]
  set met [tests_met $ends $starts]
  set class [lindex $met 0]
  lappend members($class) $inst
  foreach other $met {
    incr touching($other)
  }
  lassign [chain_driver $inst] driver before
  lassign [chain_sinks $inst] sinks after
  dict set chains($class) $driver 1
  dict set records $inst [dict create class $class met $met ends $ends starts $starts \
    driver $driver before $before sinks $sinks after $after]
}

# TABLE
puts "hold buffers in $design_file"
puts [format "registers by functional clock: %s" [join [lmap {clock count} $clock_counts {format "%s %d" $clock $count}] ", "]]
puts ""
puts [format "%-24s %8s %8s %8s" class buffers chains touching]
set total 0
foreach class $classes {
  puts [format "%-24s %8d %8d %8d" [dict get $class_title $class] [llength $members($class)] \
    [dict size $chains($class)] $touching($class)]
  incr total [llength $members($class)]
}
puts [format "%-24s %8d" total $total]
puts ""
puts "buffers: by first class met, in the order above; chains: distinct drivers in front"
puts "of them; touching: buffers whose path meets that class's test at all"

# LISTS
proc pins_text {summary} {
  set pins [dict get $summary pins]
  set text [join [lrange $pins 0 1] " "]
  if {[llength $pins] > 2 || [dict get $summary more]} {
    append text [format " and %s more" [expr {[dict get $summary more] ? "over [expr {[llength $pins] - 2}]" : [llength $pins] - 2}]]
  }
  return $text
}

if {$list_buffers} {
  foreach class $classes {
    if {$members($class) == {}} {
      continue
    }
    puts ""
    puts "[dict get $class_title $class] ([llength $members($class)])"
    foreach inst $members($class) {
      set record [dict get $records $inst]
      puts [format "  %-9s %-20s from %s (%d before) to %s (%d after); ends %s; starts %s; clocks %s -> %s; meets %s" \
        [$inst getName] [[$inst getMaster] getName] [dict get $record driver] [dict get $record before] \
        [join [lrange [dict get $record sinks] 0 2] " "] [dict get $record after] \
        [pins_text [dict get $record ends]] [pins_text [dict get $record starts]] \
        [join [dict get $record starts clocks] ,] [join [dict get $record ends clocks] ,] \
        [join [dict get $record met] ,]]
    }
  }
}

# TIMING
# With a SPEF, each buffer's worst hold path is timed in both modes at the
# corner. The slack without the chain takes off the delay from the pin in
# front of the run of hold buffers to the pin behind it. A mode needs the
# chain where that slack falls under the margin that repair aims at. The
# skew is the capturing clock's late latency less the launching clock's
# early one, at their registers' clock pins.
# The report of arrivals ends the path objects that a search returned, so
# it runs after they are read.
proc launch_latency {start_name is_port clock_name period scene} {
  global clock_pin_of
  if {$is_port} {
    return port
  }
  set name [lindex [split $start_name /] 0]
  if {![dict exists $clock_pin_of $name]} {
    error "$scene: startpoint $start_name is no register"
  }
  set clock_pin [dict get $clock_pin_of $name]
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 4 $clock_pin
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):} $line -> label edge early] && $label == $clock_name} {
      return [expr {$edge == "^" ? $early : $early - $period / 2.0}]
    }
  }
  error "$scene: no rising arrival of $clock_name at [get_full_name $clock_pin]"
}

proc hold_path {pin scene} {
  set ends [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1]
  if {$ends == {}} {
    set open [find_timing_paths -path_delay min -through $pin -scenes $scene -group_path_count 1 -unconstrained]
    return [expr {$open == {} ? "none" : "cut"}]
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set names [lmap point $points {get_full_name [get_property $point pin]}]
  set times [lmap point $points {get_property $point arrival}]
  set buffer [lindex [split [get_full_name $pin] /] 0]
  set at [lsearch -exact $names "$buffer/X"]
  if {$at < 0} {
    error "$scene: the hold path through $buffer/X does not list it"
  }
  set first $at
  while {$first > 0 && [regexp {^hold[0-9]+/} [lindex $names [expr {$first - 1}]]]} {
    incr first -1
  }
  set last $at
  while {$last < [llength $names] - 1 && [regexp {^hold[0-9]+/} [lindex $names [expr {$last + 1}]]]} {
    incr last
  }
  set before [expr {max($first - 1, 0)}]
  set after [expr {min($last + 1, [llength $names] - 1)}]
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  set is_port [$start is_top_level_port]
  set clock [get_property $end startpoint_clock]
  set clock_name [get_full_name $clock]
  set period [get_property $clock period]
  set capture [expr {[$end target_clk_delay] * 1e9}]
  set slack [expr {[$end slack] * 1e9}]
  set end_name [get_full_name [get_property $end endpoint]]
  set launch [launch_latency $start_name $is_port $clock_name $period $scene]
  return [dict create slack $slack chain [expr {[lindex $times $after] - [lindex $times $before]}] \
    run "[lindex $names $before] [lindex $names $after]" \
    launch $launch capture $capture skew [expr {$launch == "port" ? "" : $capture - $launch}] \
    start $start_name end $end_name]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {$count == 0} {
    return ""
  }
  if {$count % 2} {
    return [lindex $values [expr {$count / 2}]]
  }
  return [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

proc range_text {values} {
  if {$values == {}} {
    return "-"
  }
  set values [lsort -real $values]
  return [format "%.3f %.3f %.3f" [lindex $values 0] [median $values] [lindex $values end]]
}

if {$spef_file != ""} {
  # Clocks are propagated inside each mode's own read, since set_mode does
  # not reach the first mode read.
  set scenes {}
  read_spef -name $corner $spef_file
  dict for {mode sdc} $mode_sdc {
    set wrapper [file tempfile wrapper_name hold_$mode.sdc]
    puts $wrapper "source [list $sdc]\nset_propagated_clock \[all_clocks\]"
    close $wrapper
    read_sdc -mode $mode $wrapper_name
    file delete $wrapper_name
    lappend scenes $mode ${mode}_$corner
  }
  foreach {mode scene} $scenes {
    define_scene $scene -mode $mode -liberty $libs -spef $corner
  }
  foreach {mode scene} $scenes {
    puts [format "worst hold slack %s %s: %.3f ns" $mode $corner [worst_slack -min -scene $scene]]
  }

  set hold_margin 0.05
  set sram_hold_margin 0.1
  set samples {}
  set path_lines {}
  foreach class $classes {
    foreach key {cut func shift both neither} {
      set tally($class,$key) 0
    }
    foreach {mode scene} $scenes {
      set skews($class,$mode) {}
    }
    set runs($class) [dict create]
    set step [expr {max(1, [llength $members($class)] / max(1, $sample_count))}]
    set index 0
    foreach inst $members($class) {
      set pin [get_pins [$inst getName]/X]
      set margin [expr {$class == "sram" ? $sram_hold_margin : $hold_margin}]
      set needs {}
      foreach {mode scene} $scenes {
        set path [hold_path $pin $scene]
        set result($mode) $path
        if {$path in {none cut}} {
          if {$mode == "func"} {
            incr tally($class,cut)
          }
          continue
        }
        if {[dict get $path skew] != ""} {
          lappend skews($class,$mode) [dict get $path skew]
        }
        set chain [dict get $path chain]
        set without [expr {[dict get $path slack] - $chain}]
        set wanted [expr {min($chain, max(0.0, $margin - $without))}]
        if {$wanted > 0.0} {
          lappend needs $mode
        }
        set run [dict get $path run]
        foreach key [list chain $mode] value [list $chain $wanted] {
          if {![dict exists $runs($class) $run $key] || [dict get $runs($class) $run $key] < $value} {
            dict set runs($class) $run $key $value
          }
        }
      }
      if {$list_paths} {
        set cells {}
        foreach {mode scene} $scenes {
          set path $result($mode)
          lappend cells [expr {$path in {none cut} ? "$mode $path" :
            [format "%s %.3f/%.3f" $mode [dict get $path slack] [dict get $path chain]]}]
        }
        lappend path_lines [format "  %-9s %-12s %s, needed by %s" [$inst getName] $class [join $cells ", "] \
          [expr {$needs == {} ? "neither" : [join $needs " and "]}]]
      }
      switch [llength $needs] {
        0 {incr tally($class,neither)}
        1 {incr tally($class,[lindex $needs 0])}
        default {incr tally($class,both)}
      }
      if {$index % $step == 0 && $index / $step < $sample_count} {
        foreach {mode scene} $scenes {
          lappend samples [list $class $inst $mode $result($mode)]
        }
      }
      incr index
    }
  }

  puts ""
  puts "hold paths through each buffer at $corner, SPEF $spef_file"
  puts [format "%-24s %8s %9s | %-30s | %-32s" class buffers "func cut" \
    "needed by: func shift both none" "runs, delay, wanted by func shift"]
  foreach class $classes {
    if {$members($class) == {}} {
      continue
    }
    set delay 0.0
    foreach mode {func shift} {
      set want($mode) 0.0
    }
    dict for {run values} $runs($class) {
      set delay [expr {$delay + [dict get $values chain]}]
      foreach mode {func shift} {
        if {[dict exists $values $mode]} {
          set want($mode) [expr {$want($mode) + [dict get $values $mode]}]
        }
      }
    }
    puts [format "%-24s %8d %9d | %16d %5d %4d %4d | %4d %8.3f %10.3f %6.3f" \
      [dict get $class_title $class] [llength $members($class)] $tally($class,cut) \
      $tally($class,func) $tally($class,shift) $tally($class,both) $tally($class,neither) \
      [dict size $runs($class)] $delay $want(func) $want(shift)]
  }
  puts ""
  puts "A mode needs a buffer where its worst hold path through it, less the delay of"
  puts "its run of hold buffers, keeps under $hold_margin ns of slack ($sram_hold_margin ns at SRAM inputs)."
  puts "Runs are told apart by the pins in front of and behind them. The delay (ns) is"
  puts "that of the runs, and the wanted delay what each mode needs of it to reach the"
  puts "margin."
  puts ""
  puts "skew of the paths from registers, capturing less launching latency (ns): least, median, most"
  foreach class $classes {
    if {$members($class) == {}} {
      continue
    }
    puts [format "  %-24s func %-22s shift %s" [dict get $class_title $class] \
      [range_text $skews($class,func)] [range_text $skews($class,shift)]]
  }
  if {$list_paths} {
    puts ""
    puts "hold paths by buffer: slack / delay of its run (ns)"
    # One write a line, since openroad's console garbles a long single write.
    foreach line $path_lines {
      puts $line
    }
  }
  puts ""
  puts "sample paths (ns)"
  foreach sample $samples {
    lassign $sample class inst mode path
    if {$path in {none cut}} {
      puts [format "  %-13s %-9s %-5s %s" $class [$inst getName] $mode $path]
      continue
    }
    set launch [dict get $path launch]
    puts [format "  %-13s %-9s %-5s slack %6.3f chain %6.3f without %6.3f launch %6s capture %6.3f skew %6s  %s -> %s" \
      $class [$inst getName] $mode [dict get $path slack] [dict get $path chain] \
      [expr {[dict get $path slack] - [dict get $path chain]}] \
      [expr {$launch == "port" ? "port" : [format %.3f $launch]}] [dict get $path capture] \
      [expr {$launch == "port" ? "-" : [format %.3f [dict get $path skew]]}] [dict get $path start] [dict get $path end]]
  }
}

# RESULT
if {$members(unclassified) != {}} {
  puts ""
  puts "[llength $members(unclassified)] hold buffers are unclassified"
  if {$strict} {
    error "[llength $members(unclassified)] hold buffers are unclassified (HOLD_STRICT)"
  }
}
