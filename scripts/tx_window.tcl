set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl
package require json

set out_dir $root/build/tx_window
if {[info exists ::env(TX_WINDOW_DIR)]} {
  set out_dir [file normalize $::env(TX_WINDOW_DIR)]
}
set netlist_file $out_dir/tx_window.v

# INTERFACE
# The figures of constraints/func.sdc and constraints/common.sdc.
set period 10.0
set half_period 5.0
set output_max 5.0
set output_min -1.0
set uncertainty(setup) 0.25
set uncertainty(hold) 0.05
set duty_allowance 0.5
set derate_early 0.95
set derate_late 1.05
set board_load 8.0
set rx_transition_max 0.6
set rx_transition_min 0.15

# CELLS
set cell(pad_in) sg13g2_IOPadIn
set cell(pad_out) sg13g2_IOPadOut16mA
set cell(register) sg13g2_sdfrbpq_1
set cell(register_strong) sg13g2_sdfrbpq_2
set cell(tree) sg13g2_buf_16
set cell(clock_mux) sg13g2_mux2_2
set cell(test_mux) sg13g2_mux2_1
set cell(inverter) sg13g2_inv_1
set cell(delay) sg13g2_dlygate4sd3_1
set cell(delay_short) sg13g2_dlygate4sd1_1
set cell(driver) sg13g2_buf_8
set cell(driver_small) sg13g2_buf_2

# A file from tests/cases can change the choices above.
if {[info exists ::env(TX_WINDOW_CASE)]} {
  source $::env(TX_WINDOW_CASE)
}

# LOADS
# Capacitance in fF that each net carries beyond the input pins of the
# model, at the slow and the fast corner. They are taken from the routed tx
# paths of run r24 as sign-off extracted them (its path reports give each
# net's total), less the pins that the model puts on the net. The early and
# late variants are the nets of tx_data[6] and tx_data[1]. A new net of a
# candidate takes the load of the r24 net that it stands in for.
array set load {
  rx_pad        {6.72 5.28}
  rx_root       {16.65 13.08}
  rx_mux        {8.94 7.03}
  rx_tree1      {25.11 19.73}
  rx_tree2      {56.95 45.25}
  rx_tree3      {66.71 52.42}
  rx_tree4      {18.67 14.68}
  rx_tap        {45.40 35.67}
  tx_inverter   {1.15 0.91}
  tx_trunk      {19.32 15.18}
  tx_split      {188.71 160.03}
  leaf.early    {33.87 29.62}
  leaf.late     {42.72 37.58}
  q.early       {9.06 8.08}
  q.late        {22.13 18.36}
  mux.early     {3.81 2.99}
  mux.late      {4.28 3.36}
  chain         {2.21 1.74}
  q_short       {2.21 1.74}
  forward_short {1.83 1.44}
  forward_small {2.13 1.67}
  pad_drive     {3.80 2.98}
}

# CORNERS
# The core library is the one that the flow and the sign-off read, the pad
# library the one that each corner of signoff/rsd_chip.common.toml adds.
set corners {slow_1p08V_125C fast_1p32V_m40C}
set corner_role(slow_1p08V_125C) slow
set corner_role(fast_1p32V_m40C) fast

proc corner_libraries {corner} {
  global root platform_dir
  set toml [open $root/signoff/rsd_chip.common.toml]
  set text [read $toml]
  close $toml
  set pattern "\\\[\\\[corner\\\]\\\]\\s*name\\s*=\\s*\"$corner\"\\s*extra_lib\\s*=\\s*\\\[\\s*\"(\[^\"\]+)\""
  if {![regexp $pattern $text -> pad_lib]} {
    error "signoff/rsd_chip.common.toml lists no pad library for corner $corner"
  }
  set pad_lib [string map [list {$PDK_ROOT} $::env(PDK_ROOT)] $pad_lib]
  set libs [list $platform_dir/lib/sg13g2_stdcell_$corner.lib $pad_lib]
  foreach lib $libs {
    if {![file isfile $lib]} {
      error "missing Liberty $lib"
    }
  }
  return $libs
}

# PIN NAMES
proc cell_pins {name} {
  switch -glob -- $name {
    sg13g2_IOPadIn* { return {pad p2c} }
    sg13g2_IOPadOut* { return {c2p pad} }
    sg13g2_inv_* { return {A Y} }
    sg13g2_mux2_* { return {A0 X} }
    sg13g2_sdfrbpq_* { return {CLK Q} }
    sg13g2_buf_* - sg13g2_dlygate* { return {A X} }
  }
  error "no pin map for cell $name"
}

proc cell_ties {name} {
  switch -glob -- $name {
    sg13g2_mux2_* { return ".A1(1'b0), .S(test_mode), " }
    sg13g2_sdfrbpq_* { return ".D(1'b0), .SCD(1'b0), .SCE(test_mode), .RESET_B(1'b1), " }
  }
  return ""
}

# CANDIDATES
# A stage is {kind cell load}. The kinds name the terms of the table. A
# load ending in * takes the early or the late variant with the output.
# A length such as 5t is five delay cells and a short one to trim.
proc delay_stages {length} {
  global cell
  set stages {}
  for {set i 0} {$i < [string trimright $length t]} {incr i} {
    lappend stages [list chain $cell(delay) chain]
  }
  if {[string match *t $length]} {
    lappend stages [list chain $cell(delay_short) chain]
  }
  return $stages
}

set offset_lengths {0 1 2 2t 3 3t 4 4t 5 5t 6 6t 7 7t 8 9}

proc rx_path {} {
  global cell
  return [list \
    [list pad $cell(pad_in) rx_pad] \
    [list tree $cell(tree) rx_root] \
    [list mux $cell(clock_mux) rx_mux] \
    [list tree $cell(tree) rx_tree1] \
    [list tree $cell(tree) rx_tree2] \
    [list tree $cell(tree) rx_tree3] \
    [list tree $cell(tree) rx_tree4] \
    [list tree $cell(tree) rx_tap]]
}

set tx_tree [list [list tree $cell(tree) tx_trunk] [list tree $cell(tree) tx_split]]
set leaf [list tree $cell(tree) leaf*]
set test_mux [list mux $cell(test_mux) mux*]
set today_forward_end [list \
  [list chain $cell(delay_short) forward_short] \
  [list driver $cell(driver_small) forward_small] \
  [list driver $cell(driver) pad_drive]]

set candidates {}
set families {}
proc family {name title chain} {
  global families family_title family_chain
  lappend families $name
  set family_title($name) $title
  set family_chain($name) $chain
}

proc candidate {family count args} {
  global candidates
  set spec [dict create family $family launch rise invert 0 tail {} branch {} \
    leaf {} register {} data {} forward {}]
  foreach {key value} $args {
    dict set spec $key $value
  }
  lappend candidates "${family}_$count" $spec
}

# (0) today: falling launch, the delay chain on the forwarded clock.
family today {(0) falling launch, chain on tx_clk (today)} forward_chain
for {set n 4} {$n <= 12} {incr n} {
  candidate today $n launch fall \
    branch [concat [list [list inverter $cell(inverter) tx_inverter]] $tx_tree] leaf $leaf \
    register [list register $cell(register) q*] data [list $test_mux] \
    forward [concat [delay_stages $n] $today_forward_end]
}

# (a) rising launch, the offset on the pad registers' clock branch.
family a_branch {(a) rising launch, chain on the register branch} branch_chain
foreach n $offset_lengths {
  candidate a_branch $n \
    branch [concat [delay_stages $n] $tx_tree] leaf $leaf \
    register [list register $cell(register) q*] data [list $test_mux] \
    forward [lrange $today_forward_end 1 end]
}

# (a) rising launch, the offset on each data path.
family a_data {(a) rising launch, chain on each data path} data_chain
foreach n $offset_lengths {
  set data [delay_stages $n]
  set register_load q*
  if {[llength $data]} {
    lset data end 2 mux*
    set register_load q_short
  }
  candidate a_data $n \
    branch $tx_tree leaf $leaf \
    register [list register $cell(register) $register_load] \
    data [concat $data [list [list mux $cell(test_mux) mux*]]] \
    forward [lrange $today_forward_end 1 end]
}

# (a) falling launch, tx_clk taken after the tx registers' inverter, so
# that its edge comes from the falling edge too.
family a_inverted {(a) falling launch, tx_clk after the registers' inverter} branch_chain
foreach n $offset_lengths {
  candidate a_inverted $n launch fall invert 1 \
    tail [list [list inverter $cell(inverter) tx_inverter]] \
    branch [concat [delay_stages $n] $tx_tree] leaf $leaf \
    register [list register $cell(register) q*] data [list $test_mux] \
    forward [lrange $today_forward_end 1 end]
}

# (b) falling launch, no mux, every pad driven by a buf_8 beside its
# register, and tx_clk driven by the same cell from the chain.
family b {(b) falling launch, buf_8 pad drivers, chain on tx_clk} forward_chain
for {set n 4} {$n <= 12} {incr n} {
  candidate b $n launch fall \
    branch [concat [list [list inverter $cell(inverter) tx_inverter]] $tx_tree] leaf $leaf \
    register [list register $cell(register) q_short] data [list [list driver $cell(driver) pad_drive]] \
    forward [concat [delay_stages $n] [list [list driver $cell(driver) pad_drive]]]
}

# (a)+(b) rising launch, the offset on the register branch, pads driven
# by a buf_8 beside the register, tx_clk by the same cell from the tap.
family ab_branch {(a)+(b) rising launch, chain on the register branch, buf_8 pad drivers} branch_chain
foreach n $offset_lengths {
  candidate ab_branch $n \
    branch [concat [delay_stages $n] $tx_tree] leaf $leaf \
    register [list register $cell(register) q_short] data [list [list driver $cell(driver) pad_drive]] \
    forward [list [list driver $cell(driver) pad_drive]]
}

# (a)+(b) the same, with a sdfrbpq_2 driving its pad and tx_clk driven by
# a buf_2, whose edge into the pad is as fast.
family ab_strong {(a)+(b) as above, sdfrbpq_2 into the pad, buf_2 on tx_clk} branch_chain
foreach n $offset_lengths {
  candidate ab_strong $n \
    branch [concat [delay_stages $n] $tx_tree] leaf $leaf \
    register [list register $cell(register_strong) pad_drive] \
    forward [list [list driver $cell(driver_small) pad_drive]]
}

# (a)+(b) rising launch, the offset on each data path, and tx_clk leaving
# at the buffer that feeds the tx registers' leaves, through a leaf buffer
# and a buf_8 as the data leave through theirs.
family ab_data {(a)+(b) rising launch, chain on each data path, tx_clk from the leaf level} data_chain
foreach n $offset_lengths {
  candidate ab_data $n \
    tail $tx_tree leaf $leaf \
    register [list register $cell(register) q_short] \
    data [concat [delay_stages $n] [list [list driver $cell(driver) pad_drive]]] \
    forward [list [list tree $cell(tree) leaf.early] [list driver $cell(driver) pad_drive]]
}

# (a) with the layout's parts of (b): the mux kept on each data path behind
# its chain, a buf_8 beside every pad, and tx_clk from the leaf level as in
# the last family.
family a_data_driver {(a) rising launch, chain and mux on each data path, buf_8 pad drivers, tx_clk from the leaf level} data_chain
foreach n $offset_lengths {
  set data [delay_stages $n]
  set register_load q*
  if {[llength $data]} {
    set register_load q_short
  }
  candidate a_data_driver $n \
    tail $tx_tree leaf $leaf \
    register [list register $cell(register) $register_load] \
    data [concat $data [list [list mux $cell(test_mux) q_short] [list driver $cell(driver) pad_drive]]] \
    forward [list [list tree $cell(tree) leaf.early] [list driver $cell(driver) pad_drive]]
}

# NETLIST
# Every candidate has its own copy of the rx_clk path, so that no load of
# one reaches another. Its two outputs take the early and late loads.
proc inverting {stages} {
  set count 0
  foreach stage $stages {
    if {[lindex $stage 0] == "inverter"} {
      incr count
    }
  }
  return [expr {$count % 2}]
}

# Appends the stages to the netlist, starting from the input net, and
# returns each as {kind output_pin input_pin}.
proc add_stages {prefix stages input variant} {
  upvar verilog verilog net_loads net_loads
  set net $input
  set pins {}
  set index 0
  foreach stage $stages {
    lassign $stage kind name role
    lassign [cell_pins $name] in out
    set instance ${prefix}_$index
    set output ${instance}_$out
    lappend verilog "  wire $output;"
    lappend verilog "  $name $instance ([cell_ties $name].${in}($net), .${out}($output));"
    lappend net_loads $output [string map [list * .$variant] $role]
    lappend pins [list $kind $instance/$out $instance/$in]
    set net $output
    incr index
  }
  return $pins
}

proc write_netlist {file} {
  global candidates cell
  set verilog {}
  set net_loads {}
  set ports {rx_clk test_mode}
  foreach {name spec} $candidates {
    lappend ports ${name}_clk ${name}_early ${name}_late
  }
  lappend verilog "module tx_window ([join $ports {, }]);"
  lappend verilog "  input rx_clk, test_mode;"
  foreach {name spec} $candidates {
    lappend verilog "  output ${name}_clk, ${name}_early, ${name}_late;"
    set common [add_stages ${name}_rx [concat [rx_path] [dict get $spec tail]] rx_clk early]
    set tap [lindex $common end 1]
    set tap_net [string map {/ _} $tap]
    set branch [add_stages ${name}_branch [dict get $spec branch] $tap_net early]
    set branch_net [expr {[llength $branch] ? [string map {/ _} [lindex $branch end 1]] : $tap_net}]
    foreach variant {early late} {
      set path [add_stages ${name}_${variant} [list [dict get $spec leaf] [dict get $spec register]] $branch_net $variant]
      set path [concat $path [add_stages ${name}_${variant}_data [dict get $spec data] [string map {/ _} [lindex $path end 1]] $variant]]
      set pad [add_stages ${name}_${variant}_pad [list [list pad $cell(pad_out) none]] [string map {/ _} [lindex $path end 1]] $variant]
      lappend verilog "  assign ${name}_${variant} = [string map {/ _} [lindex $pad end 1]];"
      dict set spec $variant [concat $branch $path $pad]
    }
    set forward [add_stages ${name}_forward [dict get $spec forward] $tap_net early]
    set pad [add_stages ${name}_forward_pad [list [list pad $cell(pad_out) none]] [string map {/ _} [lindex $forward end 1]] early]
    lappend verilog "  assign ${name}_clk = [string map {/ _} [lindex $pad end 1]];"
    dict set spec common $common
    dict set spec clock [concat $forward $pad]
    set ::paths($name) $spec
  }
  lappend verilog "endmodule"
  set channel [open $file w]
  puts $channel "// Written by scripts/tx_window.tcl."
  puts $channel [join $verilog \n]
  close $channel
  set ::net_loads $net_loads
}

# LIBRARY CHECKS
proc check_library {} {
  global cell
  foreach key [lsort [array names cell]] {
    set name $cell($key)
    set lib_cell [get_lib_cells -quiet */$name]
    if {$lib_cell == ""} {
      error "no cell $name in the Liberty of this corner"
    }
    lassign [cell_pins $name] in out
    set found 0
    foreach arc_set [$lib_cell timing_arc_sets] {
      if {[[$arc_set from] name] == $in && [[$arc_set to] name] == $out} {
        set found 1
      }
    }
    if {!$found} {
      error "cell $name has no arc from $in to $out"
    }
  }
}

# PAD TABLES
# The pad's delay tables, read from its Liberty to split the pad terms into
# their rise against fall part and their input slew part.
proc pad_table {lib_file name edge} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set start [string first "cell ($name)" $text]
  if {$start < 0} {
    error "no cell $name in $lib_file"
  }
  set end [string first " cell (" $text [expr {$start + 1}]]
  set body [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set pattern {related_pin : "c2p";.*?EDGE \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \((.*?)\);}
  set pattern [string map [list EDGE $edge] $pattern]
  if {![regexp $pattern $body -> index_1 index_2 values]} {
    error "cell $name in $lib_file has no $edge table from c2p"
  }
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $values] {
    lappend rows [split [string map {{"} {} { } {}} $row] ,]
  }
  return [list [split [string map {{ } {}} $index_1] ,] [split [string map {{ } {}} $index_2] ,] $rows]
}

proc bracket {axis value} {
  set last [expr {[llength $axis] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$value < [lindex $axis [expr {$i + 1}]]} {
      break
    }
  }
  set low [lindex $axis $i]
  set high [lindex $axis [expr {$i + 1}]]
  return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc table_value {table slew load} {
  lassign $table index_1 index_2 rows
  lassign [bracket $index_1 $slew] i u
  lassign [bracket $index_2 $load] j v
  set a [lindex $rows $i $j]
  set b [lindex $rows $i [expr {$j + 1}]]
  set c [lindex $rows [expr {$i + 1}] $j]
  set d [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  return [expr {(1 - $u) * (1 - $v) * $a + (1 - $u) * $v * $b + $u * (1 - $v) * $c + $u * $v * $d}]
}

# TIMING OF ONE CORNER
proc arrival {pin min_max rf} {
  return [get_property [get_pins $pin] arrival_${min_max}_$rf]
}

proc slew {pin min_max rf} {
  return [get_property [get_pins $pin] slew_${min_max}_$rf]
}

proc other {rf} {
  return [expr {$rf == "rise" ? "fall" : "rise"}]
}

proc add_term {terms_name term value} {
  upvar $terms_name terms
  if {![dict exists $terms $term]} {
    dict set terms $term 0.0
  }
  dict set terms $term [expr {[dict get $terms $term] + $value}]
}

# The timer's JSON report gives the CRPR to four digits, its path end the
# slack in full.
proc json_check {check port rf} {
  set min_max [expr {$check == "hold" ? "min" : "max"}]
  sta::redirect_string_begin
  report_checks -path_delay $min_max -${rf}_to [get_ports $port] -format json
  set report [sta::redirect_string_end]
  set checks [dict get [json::json2dict $report] checks]
  set ends [find_timing_paths -path_delay $min_max -${rf}_to [get_ports $port]]
  if {[llength $checks] != 1 || [llength $ends] != 1} {
    error "no $check path to $port ($rf)"
  }
  return [list [expr {[[lindex $ends 0] slack] * 1e9}] [expr {[dict get [lindex $checks 0] crpr] * 1e9}]]
}

# The change of one output after tx_clk at the pins for one check, by
# terms. Hold takes the data early and the clock late, setup the reverse.
proc output_terms {name variant check rf} {
  global half_period period output_max output_min uncertainty duty_allowance
  set spec $::paths($name)
  if {$check == "hold"} {
    set data_mm min
    set clock_mm max
  } else {
    set data_mm max
    set clock_mm min
  }
  set launch [dict get $spec launch]
  set capture [expr {[dict get $spec invert] ? "fall" : "rise"}]
  set edge_time(rise) 0.0
  set edge_time(fall) $half_period
  set common [dict get $spec common]
  set tap [lindex $common end 1]
  set tap_launch [expr {[inverting $common] ? [other $launch] : $launch}]
  set tap_capture [expr {[inverting $common] ? [other $capture] : $capture}]
  lassign [json_check $check ${name}_$variant $rf] slack crpr

  set terms [dict create launch_edge [expr {$edge_time($launch) - $edge_time($capture)}]]
  set tap_data [arrival $tap $data_mm $tap_launch]
  set tap_clock [arrival $tap $clock_mm $tap_capture]
  dict set terms common [expr {$tap_data - $edge_time($launch) - $tap_clock + $edge_time($capture) - $crpr}]

  # DATA SIDE
  set previous $tap_data
  set sense $tap_launch
  set side branch
  foreach stage [dict get $spec $variant] {
    lassign $stage kind pin input
    if {$kind == "register"} {
      if {$sense != "rise"} {
        error "$name: the tx registers see the falling edge"
      }
      set sense $rf
      set term clock_to_output
      set side data
    } elseif {$kind == "inverter"} {
      set sense [other $sense]
      set term $side
    } elseif {$kind == "pad"} {
      set term data_pad
      set data_pad_input $input
    } elseif {$kind == "chain"} {
      set term ${side}_chain
    } elseif {$side == "data"} {
      set term data_$kind
    } else {
      set term branch
    }
    set time [arrival $pin $data_mm $sense]
    add_term terms $term [expr {$time - $previous}]
    set previous $time
  }
  set data_time $previous

  # CLOCK SIDE
  set previous $tap_clock
  set sense $tap_capture
  foreach stage [dict get $spec clock] {
    lassign $stage kind pin input
    if {$kind == "inverter"} {
      set sense [other $sense]
    }
    set time [arrival $pin $clock_mm $sense]
    if {$kind == "pad"} {
      set term clock_pad
      set clock_pad_input $input
    } elseif {$kind == "chain"} {
      set term forward_chain
    } else {
      set term forward
    }
    add_term terms $term [expr {$previous - $time}]
    set previous $time
  }
  if {$sense != "rise"} {
    error "$name: tx_clk leaves with the falling edge"
  }
  set clock_time $previous

  set change [expr {$data_time - $clock_time - $crpr}]
  set sum 0.0
  foreach value [dict values $terms] {
    set sum [expr {$sum + $value}]
  }
  if {abs($sum - $change) > 1e-4} {
    error "$name $variant $check: the terms add up to $sum, not $change"
  }
  set duty [expr {$launch == $capture ? 0.0 : $duty_allowance}]
  if {$check == "hold"} {
    set margin [expr {$change + $output_min - $uncertainty(hold) - $duty}]
  } else {
    set margin [expr {$period - $output_max - $uncertainty(setup) - $duty - $change}]
  }
  if {abs($margin - $slack) > 3e-4} {
    error "$name $variant $check: margin $margin from the terms, slack $slack from the timer"
  }
  return [dict create terms $terms change $change margin $margin duty $duty \
    data_slew [slew $data_pad_input $data_mm $rf] clock_slew [slew $clock_pad_input $clock_mm rise]]
}

# The offset chain's own delay, rising and falling, without derates.
proc chain_delays {name} {
  global family_chain
  set spec $::paths($name)
  set chain $family_chain([dict get $spec family])
  set stages [dict get $spec [expr {$chain == "forward_chain" ? "clock" : "late"}]]
  set side [expr {$chain == "data_chain" ? "data" : "branch"}]
  set pins {}
  set after_register 0
  foreach stage $stages {
    lassign $stage kind pin input
    if {$kind == "register"} {
      set after_register 1
    }
    if {$kind == "chain" && ($chain == "forward_chain" || $after_register == ($side == "data"))} {
      lappend pins $input $pin
    }
  }
  set delays [dict create rise 0.0 fall 0.0]
  if {[llength $pins]} {
    foreach rf {rise fall} {
      dict set delays $rf [expr {[arrival [lindex $pins end] max $rf] - [arrival [lindex $pins 0] max $rf]}]
    }
  }
  return $delays
}

proc time_corner {corner} {
  global tech_lef cell_lefs netlist_file candidates corner_role load net_loads
  global period output_max output_min uncertainty duty_allowance derate_early derate_late
  global board_load rx_transition_max rx_transition_min cell
  set libs [corner_libraries $corner]
  set column [expr {$corner_role($corner) == "slow" ? 0 : 1}]

  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  foreach lib $libs {
    read_liberty $lib
  }
  check_library
  foreach edge {cell_rise cell_fall} {
    set pad_delay($edge) [pad_table [lindex $libs 1] $cell(pad_out) $edge]
  }

  file mkdir [file dirname $netlist_file]
  write_netlist $netlist_file
  read_verilog $netlist_file
  link_design tx_window

  # CONSTRAINTS
  create_clock -name rx_clk -period $period [get_ports rx_clk]
  foreach {name spec} $candidates {
    set invert [expr {[dict get $spec invert] ? "-invert" : ""}]
    create_generated_clock -name ${name}_tx_clk -source [get_ports rx_clk] -divide_by 1 {*}$invert [get_ports ${name}_clk]
  }
  set_propagated_clock [all_clocks]
  set_case_analysis 0 [get_ports test_mode]
  set_input_transition -max $rx_transition_max [get_ports rx_clk]
  set_input_transition -min $rx_transition_min [get_ports rx_clk]
  set_load $board_load [all_outputs]
  set_clock_uncertainty -setup $uncertainty(setup) [all_clocks]
  set_clock_uncertainty -hold $uncertainty(hold) [all_clocks]
  foreach {name spec} $candidates {
    set outputs [get_ports [list ${name}_early ${name}_late]]
    set_output_delay -clock ${name}_tx_clk -max $output_max $outputs
    set_output_delay -clock ${name}_tx_clk -min $output_min $outputs
    set capture [expr {[dict get $spec invert] ? "fall" : "rise"}]
    if {[dict get $spec launch] != $capture} {
      set_clock_uncertainty -fall_from [get_clocks rx_clk] -rise_to [get_clocks ${name}_tx_clk] \
        -setup [expr {$uncertainty(setup) + $duty_allowance}]
      set_clock_uncertainty -fall_from [get_clocks rx_clk] -rise_to [get_clocks ${name}_tx_clk] \
        -hold [expr {$uncertainty(hold) + $duty_allowance}]
    }
  }
  foreach {net role} $net_loads {
    if {$role == "none"} {
      continue
    }
    if {![info exists load($role)]} {
      error "no load for $role"
    }
    set_load [expr {[lindex $load($role) $column] / 1000.0}] [get_nets $net]
  }

  # CHECKS
  # The nominal timing follows the edge that the derated timing found worst.
  foreach run {derated nominal} {
    if {$run == "derated"} {
      set_timing_derate -early $derate_early
      set_timing_derate -late $derate_late
    } else {
      set_timing_derate -early 1.0
      set_timing_derate -late 1.0
    }
    foreach {name spec} $candidates {
      foreach check {hold setup} {
        foreach variant {early late} {
          if {$run == "derated"} {
            set worst ""
            foreach rf {rise fall} {
              set result [output_terms $name $variant $check $rf]
              if {$worst == "" || [dict get $result margin] < [dict get $worst margin]} {
                set worst $result
                set worst_rf($name,$check,$variant) $rf
              }
            }
            set derated($name,$check,$variant) $worst
          } else {
            set rf $worst_rf($name,$check,$variant)
            set result [output_terms $name $variant $check $rf]
            set data_table $pad_delay(cell_$rf)
            set data_slew [dict get $result data_slew]
            set clock_slew [dict get $result clock_slew]
            set data_pad [table_value $data_table $data_slew $board_load]
            set data_pad_at_clock_slew [table_value $data_table $clock_slew $board_load]
            set clock_pad [table_value $pad_delay(cell_rise) $clock_slew $board_load]
            set terms [dict get $result terms]
            if {abs($data_pad - [dict get $terms data_pad]) > 0.002 || abs($clock_pad + [dict get $terms clock_pad]) > 0.002} {
              error "$name $variant $check: the pad table gives $data_pad and $clock_pad, the timer [dict get $terms data_pad] and [expr {-[dict get $terms clock_pad]}]"
            }
            set line [dict create variant $variant edge $rf \
              change [dict get $derated($name,$check,$variant) change] \
              margin [dict get $derated($name,$check,$variant) margin] \
              duty [dict get $result duty] \
              derated [dict get $derated($name,$check,$variant) terms] \
              nominal $terms \
              nominal_change [dict get $result change] \
              pad_edges [expr {$data_pad_at_clock_slew - $clock_pad}] \
              pad_slew [expr {$data_pad - $data_pad_at_clock_slew}] \
              data_slew $data_slew clock_slew $clock_slew]
            puts "tx_window [list $name $check $variant $line]"
          }
        }
      }
      if {$run == "nominal"} {
        puts "tx_window [list $name chain none [chain_delays $name]]"
      }
    }
  }
}

# REPORT
set script_file [file normalize [info script]]
set checks {slow hold slow setup fast hold fast setup}
set term_rows {
  launch_edge     "launch edge (falling launch, capture on rise)"
  common          "common rx_clk path, less CRPR"
  branch          "register clock branch after the tap"
  branch_chain    "offset chain on the register branch"
  clock_to_output "register clock to output"
  data_chain      "offset chain on the data path"
  data_mux        "test mux"
  data_driver     "pad driver"
  pad_edges       "pads: data edge against tx_clk rise"
  pad_slew        "pads: input slew"
  forward         "tx_clk branch after the tap"
  forward_chain   "delay chain on tx_clk"
  derate_pads     "derates of the two pads"
  derate_rest     "derates elsewhere, net of CRPR"
}

# Each corner runs in a process of its own. With both corners in one timer
# the generated tx_clk took its source latency from the other corner.
proc run_corners {} {
  global corners corner_role script_file result
  set openroad openroad
  if {[info exists ::env(OPENROAD_EXE)]} {
    set openroad $::env(OPENROAD_EXE)
  }
  foreach corner $corners {
    set role $corner_role($corner)
    set ::env(TX_WINDOW_CORNER) $corner
    if {[catch {exec -ignorestderr -- $openroad -no_splash -exit $script_file 2>@1} output]} {
      unset ::env(TX_WINDOW_CORNER)
      error "timing of $corner failed:\n[join [lrange [split $output \n] end-5 end] \n]"
    }
    unset ::env(TX_WINDOW_CORNER)
    set count 0
    foreach line [split $output \n] {
      if {[lindex $line 0] == "tx_window"} {
        lassign [lrange $line 1 end] name check variant values
        set result($role,$name,$check,$variant) $values
        incr count
      }
    }
    if {$count == 0} {
      error "timing of $corner gave no result"
    }
  }
}

# The worse of the early and late outputs for one check.
proc worst {role name check} {
  global result
  foreach variant {early late} {
    if {![info exists result($role,$name,$check,$variant)]} {
      error "no $role $check result for $name"
    }
    set values $result($role,$name,$check,$variant)
    if {![info exists best] || [dict get $values margin] < [dict get $best margin]} {
      set best $values
    }
  }
  return $best
}

proc margins {name} {
  global checks
  set list {}
  foreach {role check} $checks {
    lappend list [dict get [worst $role $name $check] margin]
  }
  return $list
}

proc min_of {values} {
  return [tcl::mathfunc::min {*}$values]
}

# A chain that carries data counts the mean of its two edges.
proc chain_delay {role name} {
  global family_chain result
  set family [dict get $::candidate_spec($name) family]
  set delays $result($role,$name,chain,none)
  if {$family_chain($family) == "data_chain"} {
    return [expr {([dict get $delays rise] + [dict get $delays fall]) / 2}]
  }
  return [dict get $delays rise]
}

proc term_values {role name check} {
  set values [worst $role $name $check]
  set nominal [dict get $values nominal]
  set derated [dict get $values derated]
  set rows [dict create]
  dict for {term value} $nominal {
    if {$term ni {data_pad clock_pad}} {
      dict set rows $term $value
    }
  }
  set pads_nominal [expr {[dict get $nominal data_pad] + [dict get $nominal clock_pad]}]
  set pads_derated [expr {[dict get $derated data_pad] + [dict get $derated clock_pad]}]
  dict set rows pad_edges [dict get $values pad_edges]
  dict set rows pad_slew [expr {$pads_nominal - [dict get $values pad_edges]}]
  dict set rows derate_pads [expr {$pads_derated - $pads_nominal}]
  dict set rows derate_rest [expr {[dict get $values change] - [dict get $values nominal_change] - ($pads_derated - $pads_nominal)}]
  return $rows
}

proc limit {role name check} {
  global output_max output_min period uncertainty
  set duty [dict get [worst $role $name $check] duty]
  if {$check == "hold"} {
    return [expr {-$output_min + $uncertainty(hold) + $duty}]
  }
  return [expr {$period - $output_max - $uncertainty(setup) - $duty}]
}

proc print_terms {name} {
  global checks term_rows
  puts [format "%-46s %8s %8s %8s %8s" "$name, ns" "slow E" "slow L" "fast E" "fast L"]
  foreach {role check} $checks {
    set rows($role,$check) [term_values $role $name $check]
  }
  foreach {term label} $term_rows {
    set line [format "%-46s" $label]
    set used 0
    foreach {role check} $checks {
      if {[dict exists $rows($role,$check) $term]} {
        set value [dict get $rows($role,$check) $term]
        if {abs($value) >= 0.0005} {
          set used 1
        }
        append line [format " %8.3f" $value]
      } else {
        append line [format " %8s" ""]
      }
    }
    if {$used} {
      puts $line
    }
  }
  foreach {label key} {"change after tx_clk" change "data edge (output)" edge "window limit" limit "margin" margin} {
    set line [format "%-46s" $label]
    foreach {role check} $checks {
      set values [worst $role $name $check]
      switch $key {
        limit { append line [format " %8.3f" [limit $role $name $check]] }
        edge { append line [format " %8s" "[dict get $values edge] [string index [dict get $values variant] 0]"] }
        default { append line [format " %8.3f" [dict get $values $key]] }
      }
    }
    puts $line
  }
  puts ""
}

# The offsets that meet each check, from the margins at each chain length,
# taken as linear between lengths.
proc offset_range {family} {
  global candidates checks
  set names {}
  foreach {name spec} $candidates {
    if {[dict get $spec family] == $family} {
      lappend names $name
    }
  }
  set low -inf
  set high inf
  set bounds {}
  set index 0
  foreach {role check} $checks {
    set points {}
    foreach name $names {
      lappend points [list [chain_delay slow $name] [lindex [margins $name] $index]]
    }
    set points [lsort -real -index 0 $points]
    set first [lindex $points 0 1]
    set last [lindex $points end 1]
    set bound ""
    if {$first < 0 && $last < 0} {
      set bound "missed at every length"
      set low inf
    } elseif {($first < 0) != ($last < 0)} {
      for {set i 1} {$i < [llength $points]} {incr i} {
        lassign [lindex $points [expr {$i - 1}]] d0 m0
        lassign [lindex $points $i] d1 m1
        if {($m0 < 0) != ($m1 < 0)} {
          set crossing [expr {$d0 + ($d1 - $d0) * $m0 / ($m0 - $m1)}]
          break
        }
      }
      if {$first < 0} {
        set bound [format "at least %.2f" $crossing]
        set low [expr {max($low, $crossing)}]
      } else {
        set bound [format "at most %.2f" $crossing]
        set high [expr {min($high, $crossing)}]
      }
    } else {
      set bound "met at every length"
    }
    lappend bounds "$role $check $bound"
    set curve($role,$check) $points
    incr index
  }

  # The best chain between the lengths built, its worst margin and check.
  set first [lindex $curve(slow,hold) 0 0]
  set last [lindex $curve(slow,hold) end 0]
  set best_margin -inf
  for {set d $first} {$d <= $last} {set d [expr {$d + 0.005}]} {
    set worst inf
    foreach {role check} $checks {
      set margin [interpolate $curve($role,$check) $d]
      if {$margin < $worst} {
        set worst $margin
        set limit "$role $check"
      }
    }
    if {$worst > $best_margin} {
      set best_margin $worst
      set best [list $d $worst $limit]
    }
  }
  return [list $low $high $bounds $best]
}

proc interpolate {points x} {
  for {set i 1} {$i < [llength $points] - 1} {incr i} {
    if {$x < [lindex $points $i 0]} {
      break
    }
  }
  lassign [lindex $points [expr {$i - 1}]] x0 y0
  lassign [lindex $points $i] x1 y1
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

proc best_of {family} {
  global candidates
  set best ""
  foreach {name spec} $candidates {
    if {[dict get $spec family] != $family} {
      continue
    }
    set worst_margin [min_of [margins $name]]
    if {$best == "" || $worst_margin > $best_margin} {
      set best $name
      set best_margin $worst_margin
    }
  }
  return $best
}

# Sign-off's path report for one output: slack, data arrival, tx_clk at its
# pin and CRPR.
proc signoff_path {file output} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "Endpoint: $output (output port" $text]
  if {$start < 0} {
    error "no path to $output in $file"
  }
  set end [string first "slack (" $text $start]
  set block [string range $text $start $end]
  set found [regexp {([-0-9.]+)\s+data arrival time} $block -> data]
  incr found [regexp {([-0-9.]+)\s+\^ tx_clk \(out\)} $block -> clock]
  incr found [regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $block -> crpr]
  incr found [regexp {([-0-9.]+)\s+$} [string range $text $start [expr {$end - 1}]] -> slack]
  if {$found != 4} {
    error "the path to $output in $file lacks a line the check reads"
  }
  return [list $slack $data $clock $crpr]
}

proc cross_check {directory} {
  global corners corner_role period
  puts "Cross-check of (0) with eight cells against sign-off's reports in $directory"
  puts [format "%-30s %9s %9s %9s %9s %9s %9s" "" "change" "sign-off" "diff" "margin" "sign-off" "diff"]
  foreach corner $corners {
    set role $corner_role($corner)
    foreach {check variant output} {hold early tx_data[6] setup late tx_data[1]} {
      lassign [signoff_path $directory/$corner/$check.rpt $output] slack data clock crpr
      if {$check == "setup"} {
        set clock [expr {$clock - $period}]
      }
      set change [expr {$data - $clock - $crpr}]
      set model $::result($role,today_8,$check,$variant)
      puts [format "%-30s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" "$role $check, $output" \
        [dict get $model change] $change [expr {[dict get $model change] - $change}] \
        [dict get $model margin] $slack [expr {[dict get $model margin] - $slack}]]
    }
  }
  puts ""
}

proc report_window {} {
  global families family_title candidates checks
  run_corners
  foreach {name spec} $candidates {
    set ::candidate_spec($name) $spec
  }

  puts "Transmit window from the slow and fast Liberty (ns)"
  puts "E and L: earliest and latest change of the outputs after tx_clk at the pins."
  puts "Margins against 1.0 and 5.0 ns, less the uncertainty and, where launch and"
  puts "capture take opposite edges of rx_clk, the duty cycle."
  puts ""

  # SWEEPS
  foreach family $families {
    puts "$family_title($family)"
    puts [format "  %-14s %8s %8s %9s %10s %9s %10s %8s" candidate "chain s" "chain f" "slow hold" "slow setup" "fast hold" "fast setup" worst]
    foreach {name spec} $candidates {
      if {[dict get $spec family] != $family} {
        continue
      }
      set list [margins $name]
      puts [format "  %-14s %8.3f %8.3f %9.3f %10.3f %9.3f %10.3f %8.3f" $name \
        [chain_delay slow $name] [chain_delay fast $name] {*}$list [min_of $list]]
    }
    lassign [offset_range $family] low high bounds best
    foreach bound $bounds {
      puts "  chain delay at slow: $bound"
    }
    set ratio [expr {[chain_delay slow [best_of $family]] / [chain_delay fast [best_of $family]]}]
    if {$low <= $high} {
      puts [format "  every check met with a chain of %.2f to %.2f ns at slow (%.2f to %.2f ns at fast, ratio %.2f)" \
        $low $high [expr {$low / $ratio}] [expr {$high / $ratio}] $ratio]
    } else {
      puts [format "  no chain length meets every check (ratio %.2f)" $ratio]
    }
    lassign $best d margin limit
    puts [format "  best chain %.2f ns at slow: worst margin %.3f (%s)" $d $margin $limit]
    puts ""
  }

  # TABLE
  set rows [list today_8]
  foreach family $families {
    lappend rows [best_of $family]
  }
  puts "Best length of each candidate"
  puts [format "%-14s %7s %7s %7s %7s %9s %10s %9s %10s" candidate "slow E" "slow L" "fast E" "fast L" "slow hold" "slow setup" "fast hold" "fast setup"]
  foreach name $rows {
    set line [format "%-14s" $name]
    foreach {role check} $checks {
      append line [format " %7.3f" [dict get [worst $role $name $check] change]]
    }
    foreach margin [margins $name] {
      append line [format " %9.3f" $margin]
    }
    puts $line
  }
  puts ""

  # TERMS
  puts "Terms of each change (nominal delays, then the derates)"
  puts ""
  foreach name $rows {
    print_terms $name
  }

  if {[info exists ::env(TX_WINDOW_SIGNOFF)]} {
    cross_check $::env(TX_WINDOW_SIGNOFF)
  }
}

if {[info exists ::env(TX_WINDOW_CORNER)]} {
  time_corner $::env(TX_WINDOW_CORNER)
} else {
  report_window
}
