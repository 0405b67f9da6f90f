set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# INPUTS
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) != ""} {
    return $::env($name)
  }
  return $default
}
set step [setting SPARE_STEP]
set design_file [setting SPARE_DEF]
set spef_file [setting SPARE_SPEF]
set corner [setting SPARE_CORNER slow]
set run [setting SPARE_RUN]
set out_dir [setting SPARE_OUT]
set unit_prefix [setting SPARE_UNIT u_core.u_solver.]
set path_pins [setting SPARE_PATH]
foreach name {SPARE_STEP SPARE_DEF SPARE_RUN SPARE_OUT} {
  if {[setting $name] == ""} {
    error "$name is not set"
  }
}
if {$step ni {placed timed}} {
  error "SPARE_STEP is $step, not placed or timed"
}
if {$step == "placed" && $spef_file != ""} {
  error "SPARE_SPEF is for the timed step only"
}
if {$path_pins != "" && [llength $path_pins] != 2} {
  error "SPARE_PATH needs a start pin and an end pin"
}

set corner_libs(slow) $slow_libs
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
if {![info exists corner_libs($corner)]} {
  error "SPARE_CORNER is $corner, not slow or fast"
}
set libs [concat $corner_libs($corner) [list $root/views/bondpad_70x70.lib]]
set sdc_file [expr {$step == "placed" ? "$root/constraints/flow.sdc" : "$root/constraints/func.sdc"}]
set inputs [concat $libs [list $tech_lef] $cell_lefs [list $design_file $sdc_file $rc_script]]
if {$spef_file != ""} {
  lappend inputs $spef_file
}
foreach file $inputs {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
file mkdir $out_dir

# LAYOUT AND TIMING
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $design_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The placed step times as the placement report does: ideal clocks,
# placement estimates and the scan data pins cut. The timed step reads the
# functional constraints with propagated clocks, on a SPEF where one is
# given and on placement estimates otherwise.
set ::clock_tree_built [expr {$step == "timed"}]
read_sdc $sdc_file
source $rc_script
if {$step == "placed"} {
  set_false_path -to [get_pins -hierarchical */SCD]
} else {
  set_propagated_clock [all_clocks]
}
if {$spef_file != ""} {
  read_spef $spef_file
  with_output_to_variable annotation {report_parasitic_annotation}
  puts $annotation
} else {
  estimate_parasitics -placement
}
set parasitics [expr {$spef_file != "" ? [file tail $spef_file] : "placement estimates"}]
puts "run $run, [file tail $design_file], $corner corner, $parasitics"

# HELPERS
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc ns {seconds} {
  return [expr {$seconds * 1e9}]
}

proc pattern {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc pin_centre {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [um [$box xCenter]] [um [$box yCenter]]]
  }
  return [centre $inst]
}

proc db_pin {pin} {
  return [sta::sta_to_db_pin $pin]
}

proc is_input {pin} {
  return [expr {[get_property $pin direction] == "input"}]
}

proc is_hold_buffer {name} {
  return [regexp {^hold[0-9]+$} $name]
}

proc report_text {args} {
  sta::redirect_string_begin
  set failed [catch {report_checks {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# A path's points as stages: for each cell on it, its input pin's wire
# delay, its own arc delay and the load on its output.
# The first point is the launching register's output, counted from the
# launch clock's latency.
proc path_stages {end} {
  set stages {}
  set previous [ns [$end source_clk_latency]]
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous}]
    set previous $arrival
    set name [get_full_name $pin]
    set inst [get_cells -quiet -of_objects $pin]
    set cell [expr {$inst == "" ? "port" : [get_property $inst ref_name]}]
    if {[is_input $pin]} {
      lappend stages [dict create pin $name cell $cell kind wire delay $delay load 0.0]
    } else {
      set net [get_net -of_objects $pin]
      set load 0.0
      if {$net != ""} {
        set load [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
      }
      lappend stages [dict create pin $name cell $cell kind cell delay $delay load $load]
    }
  }
  return $stages
}

# Term by term: launch clock latency, clock to output, cells, wires, setup
# or hold time, uncertainty and reconvergence pessimism. A report re-times
# the design and leaves earlier path ends dangling, so everything is taken
# from the path end first, and the report's own terms after.
proc path_terms {end} {
  set stages [path_stages $end]
  set clock_to_q [dict get [lindex $stages 0] delay]
  set cells 0.0
  set wires 0.0
  set hold_cells 0.0
  set cell_count 0
  foreach stage [lrange $stages 1 end] {
    if {[dict get $stage kind] == "wire"} {
      set wires [expr {$wires + [dict get $stage delay]}]
    } else {
      set cells [expr {$cells + [dict get $stage delay]}]
      incr cell_count
      if {[is_hold_buffer [lindex [split [dict get $stage pin] /] 0]]} {
        set hold_cells [expr {$hold_cells + [dict get $stage delay]}]
      }
    }
  }
  return [dict create slack [ns [$end slack]] launch 0.0 \
    capture [ns [$end target_clk_delay]] clock_to_q $clock_to_q cells $cells wires $wires \
    cell_count $cell_count hold_cells $hold_cells check [ns [$end margin]] \
    uncertainty 0.0 crpr 0.0 arrival [ns [$end data_arrival_time]] \
    start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]] \
    stages $stages]
}

# The launch latency is the time at the point before the start pin, the
# launching register's clock pin.
proc report_terms {terms text} {
  set previous ""
  foreach line [split $text "\n"] {
    if {[regexp {(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> time pin]} {
      if {$pin == [dict get $terms start] && $previous != ""} {
        dict set terms launch $previous
        dict set terms clock_to_q [expr {[dict get $terms clock_to_q] - $previous}]
        break
      }
      set previous $time
    }
  }
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $line -> value]} {
      dict set terms uncertainty $value
    }
    if {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $line -> value]} {
      dict set terms crpr $value
    }
  }
  return $terms
}

set terms_out [open $out_dir/$run.$step.$corner.paths.tsv w]
puts $terms_out "label\tstart\tend\tslack\tlaunch\tcapture\tclock_to_q\tcells\tcell_count\twires\thold_cells\tcheck\tuncertainty\tcrpr\tarrival"
set stages_out [open $out_dir/$run.$step.$corner.stages.tsv w]
puts $stages_out "label\tindex\tpin\tcell\tkind\tdelay\twire_cap_pf"

proc record_path {label end min_max} {
  global terms_out stages_out out_dir run step corner
  set terms [path_terms $end]
  set text [report_text -from [get_pins [pattern [dict get $terms start]]] -to [get_pins [pattern [dict get $terms end]]] \
    -path_delay $min_max -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 3]
  set report [open $out_dir/$run.$step.$corner.$label.rpt w]
  puts $report $text
  close $report
  set terms [report_terms $terms $text]
  puts $terms_out [join [list $label {*}[lmap key {start end slack launch capture clock_to_q cells cell_count wires hold_cells check uncertainty crpr arrival} {
    set value [dict get $terms $key]
    expr {[string is double -strict $value] && ![string is integer -strict $value] ? [format %.4f $value] : $value}
  }]] "\t"]
  set index 0
  foreach stage [dict get $terms stages] {
    puts $stages_out [join [list $label $index [dict get $stage pin] [dict get $stage cell] [dict get $stage kind] \
      [format %.4f [dict get $stage delay]] [format %.5f [dict get $stage load]]] "\t"]
    incr index
  }
  puts [format "%s: %s to %s, slack %.3f ns, launch %.3f, capture %.3f, clock to Q %.3f, cells %.3f (%d), wires %.3f, check %.3f, uncertainty %.3f, CRPR %.3f" \
    $label [dict get $terms start] [dict get $terms end] [dict get $terms slack] [dict get $terms launch] \
    [dict get $terms capture] [dict get $terms clock_to_q] [dict get $terms cells] [dict get $terms cell_count] \
    [dict get $terms wires] [dict get $terms check] [dict get $terms uncertainty] [dict get $terms crpr]]
  return $terms
}

# PATHS
# The named path, then the worst path into the unit's registers and the
# worst path of core_clk.
set min_max [expr {$corner == "fast" ? "min" : "max"}]
if {$path_pins != ""} {
  lassign $path_pins from to
  set ends [find_timing_paths -from [get_pins [pattern $from]] -to [get_pins [pattern $to]] -path_delay $min_max]
  if {$ends == {}} {
    error "no timed path from $from to $to"
  }
  record_path named [lindex $ends 0] $min_max
}
proc worst_check {ends} {
  set worst ""
  foreach end $ends {
    if {[$end is_check] && [$end check_role] in {setup hold} && [get_full_name [$end target_clk]] == "core_clk"
        && ($worst == "" || [$end slack] < [$worst slack])} {
      set worst $end
    }
  }
  return $worst
}
set unit_end [worst_check [find_timing_paths -to [get_cells "[pattern $unit_prefix]*"] -path_delay $min_max -group_path_count 1]]
if {$unit_end == ""} {
  error "no timed check into $unit_prefix*"
}
record_path unit_worst $unit_end $min_max
set core_end [worst_check [find_timing_paths -path_delay $min_max -group_path_count 1]]
if {$core_end == ""} {
  error "no timed check of core_clk"
}
record_path core_worst $core_end $min_max
close $terms_out
close $stages_out

# SPARES
set spare_out [open $out_dir/$run.$step.spares.tsv w]
puts $spare_out "cluster\tinstance\tx0\ty0\tx1\ty1"
set spare_clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(.+?)_(tie_[0-9]+|[0-9][0-9]_.+)$} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    puts $spare_out [join [list $cluster [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] "\t"]
    dict lappend spare_clusters $cluster $inst
  }
}
close $spare_out
puts "spare clusters: [dict size $spare_clusters], cells: [llength [concat {*}[dict values $spare_clusters]]]"

proc cluster_box {cluster} {
  global spare_clusters
  set boxes [lmap inst [dict get $spare_clusters $cluster] {$inst getBBox}]
  return [list [um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] \
    [um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] \
    [um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]]
}

# UNIT
# The unit's registers carry its prefix. Its logic is every cell that one
# of those registers reaches forward and that reaches one of them, without
# a register, macro or pad between.
proc stops_at {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock] || [$master isPad]}]
}

proc fanout_insts {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        lappend found [$sink getInst]
      }
    }
  }
  return $found
}

proc fanin_insts {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [$driver getInst]
      }
    }
  }
  return $found
}

proc cone {seeds direction} {
  set seen [dict create]
  set queue $seeds
  while {$queue != {}} {
    set next {}
    foreach inst $queue {
      foreach other [expr {$direction == "forward" ? [fanout_insts $inst] : [fanin_insts $inst]}] {
        if {[dict exists $seen $other] || [stops_at $other]} {
          continue
        }
        dict set seen $other 1
        lappend next $other
      }
    }
    set queue $next
  }
  return $seen
}

set unit_registers {}
foreach inst [$block getInsts] {
  if {[string first $unit_prefix [plain [$inst getName]]] == 0 && [stops_at $inst]} {
    lappend unit_registers $inst
  }
}
if {$unit_registers == {}} {
  error "no register named $unit_prefix*"
}
set ahead [cone $unit_registers forward]
set behind [cone $unit_registers backward]
set unit [dict create]
foreach inst $unit_registers {
  dict set unit $inst register
}
dict for {inst flag} $ahead {
  if {[dict exists $behind $inst]} {
    dict set unit $inst logic
  }
}

# Bounding box of the cell centres, and the half-perimeter wire length of
# every net whose pins all lie on the unit's cells, from pin centres.
set xs {}
set ys {}
set cell_out [open $out_dir/$run.$step.unit.tsv w]
puts $cell_out "instance\tkind\tx\ty"
dict for {inst kind} $unit {
  lassign [centre $inst] x y
  lappend xs $x
  lappend ys $y
  puts $cell_out [join [list [plain [$inst getName]] $kind [format %.2f $x] [format %.2f $y]] "\t"]
}
close $cell_out
set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

# The cone reaches shared cells far off, so the box of the middle 90% of the
# cells in x and in y and the mean distance from their centroid go beside it.
proc quantile {values fraction} {
  set values [lsort -real $values]
  return [lindex $values [expr {int($fraction * ([llength $values] - 1))}]]
}
set core_box [list [quantile $xs 0.05] [quantile $ys 0.05] [quantile $xs 0.95] [quantile $ys 0.95]]
set mean_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set mean_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set spread 0.0
foreach x $xs y $ys {
  set spread [expr {$spread + abs($x - $mean_x) + abs($y - $mean_y)}]
}
set spread [expr {$spread / [llength $xs]}]
set hpwl 0.0
set internal 0
set touching 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} {
    continue
  }
  set inside 0
  foreach iterm $iterms {
    if {[dict exists $unit [$iterm getInst]]} {
      incr inside
    }
  }
  if {$inside == 0} {
    continue
  }
  incr touching
  if {$inside < [llength $iterms] || [$net getBTerms] != {}} {
    continue
  }
  incr internal
  set points [lmap iterm $iterms {pin_centre $iterm}]
  set px [lmap point $points {lindex $point 0}]
  set py [lmap point $points {lindex $point 1}]
  set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$px] - [tcl::mathfunc::min {*}$px] + [tcl::mathfunc::max {*}$py] - [tcl::mathfunc::min {*}$py]}]
}
lassign $box bx0 by0 bx1 by1
set spares_inside 0
set clusters_inside {}
dict for {cluster insts} $spare_clusters {
  lassign [cluster_box $cluster] cx0 cy0 cx1 cy1
  if {$cx1 > $bx0 && $cx0 < $bx1 && $cy1 > $by0 && $cy0 < $by1} {
    lappend clusters_inside $cluster
    incr spares_inside [llength $insts]
  }
}
set unit_line [format "unit %s: %d registers, %d logic cells, box %.1f %.1f %.1f %.1f um (%.1f x %.1f), internal nets %d of %d, HPWL %.0f um, spare clusters in the box: %s" \
  $unit_prefix [llength $unit_registers] [expr {[dict size $unit] - [llength $unit_registers]}] $bx0 $by0 $bx1 $by1 \
  [expr {$bx1 - $bx0}] [expr {$by1 - $by0}] $internal $touching $hpwl [expr {$clusters_inside == {} ? "none" : [join $clusters_inside ", "]}]]
append unit_line [format "; middle 90%%: %.1f %.1f %.1f %.1f um (%.1f x %.1f), centroid %.1f %.1f um, mean distance from it %.1f um" \
  {*}$core_box [expr {[lindex $core_box 2] - [lindex $core_box 0]}] [expr {[lindex $core_box 3] - [lindex $core_box 1]}] $mean_x $mean_y $spread]
set clusters_middle {}
lassign $core_box mx0 my0 mx1 my1
dict for {cluster insts} $spare_clusters {
  lassign [cluster_box $cluster] cx0 cy0 cx1 cy1
  if {$cx1 > $mx0 && $cx0 < $mx1 && $cy1 > $my0 && $cy0 < $my1} {
    lappend clusters_middle $cluster
  }
}
append unit_line "; spare clusters in the middle box: [expr {$clusters_middle == {} ? "none" : [join $clusters_middle ", "]}]"
puts $unit_line
set summary [open $out_dir/$run.$step.unit.txt w]
puts $summary $unit_line
close $summary

# The unit's cells on the named path, and the distance of each to the
# nearest spare cluster.
if {$path_pins != ""} {
  set near [open $out_dir/$run.$step.$corner.near.tsv w]
  puts $near "pin\tx\ty\tnearest_cluster\tdistance"
  set stage_file [open $out_dir/$run.$step.$corner.stages.tsv]
  gets $stage_file
  while {[gets $stage_file line] >= 0} {
    lassign [split $line "\t"] label index pin cell kind
    if {$label != "named" || $kind != "cell"} {
      continue
    }
    set inst [$block findInst [lindex [split $pin /] 0]]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [lindex [split $pin /] 0]]]
    }
    if {$inst == "NULL"} {
      error "no instance behind $pin"
    }
    lassign [centre $inst] x y
    set best {}
    dict for {cluster insts} $spare_clusters {
      lassign [cluster_box $cluster] cx0 cy0 cx1 cy1
      set dx [expr {max(0.0, max($cx0 - $x, $x - $cx1))}]
      set dy [expr {max(0.0, max($cy0 - $y, $y - $cy1))}]
      if {$best == {} || $dx + $dy < [lindex $best 1]} {
        set best [list $cluster [expr {$dx + $dy}]]
      }
    }
    puts $near [join [list $pin [format %.2f $x] [format %.2f $y] {*}[expr {$best == {} ? {- -} : [list [lindex $best 0] [format %.1f [lindex $best 1]]]}]] "\t"]
  }
  close $stage_file
  close $near
}

if {$step == "placed"} {
  exit
}

# SRAM INPUTS
# Every timed input of every SRAM: hold at its own corner, or setup at
# slow, the path term by term, its launching register (the write station)
# and where that stands against the pin and the channel's spare cluster.
set srams [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} continue
  set inst
}]
if {[llength $srams] != 6} {
  error "found [llength $srams] SRAMs, not 6"
}
# SRAM CLOCK BRANCH
# Each A_CLK pin back through the branch's buffers to its head: every
# driver's place and the half-perimeter of the net it drives.
set branch_out [open $out_dir/$run.$step.$corner.sram_clock.tsv w]
puts $branch_out "sram\tlevel\tdriver\tmaster\tx\ty\tnet_hpwl\tsinks"
foreach sram $srams {
  set iterm [$sram findITerm A_CLK]
  set net [$iterm getNet]
  set level 0
  while {$net != "NULL" && $level < 20} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver == ""} {
      break
    }
    set inst [$driver getInst]
    set points [lmap other [$net getITerms] {pin_centre $other}]
    set px [lmap point $points {lindex $point 0}]
    set py [lmap point $points {lindex $point 1}]
    set hpwl [expr {[tcl::mathfunc::max {*}$px] - [tcl::mathfunc::min {*}$px] + [tcl::mathfunc::max {*}$py] - [tcl::mathfunc::min {*}$py]}]
    lassign [centre $inst] x y
    puts $branch_out [join [list [plain [$sram getName]] $level [plain [$inst getName]] [[$inst getMaster] getName] \
      [format %.2f $x] [format %.2f $y] [format %.1f $hpwl] [expr {[llength [$net getITerms]] - 1}]] "\t"]
    if {[$inst getName] == "sram_clk_head" || [$inst findITerm A] == "NULL"} {
      break
    }
    set net [[$inst findITerm A] getNet]
    incr level
  }
}
close $branch_out

set sram_out [open $out_dir/$run.$step.$corner.sram.tsv w]
puts $sram_out "sram\tpin\tclass\tslack\tcheck\tarrival\tcapture\tlaunch\tclock_to_q\tcells\twires\thold_cells\tstart\tstart_x\tstart_y\tpin_x\tpin_y\tdistance\tcluster\tcluster_to_start\tcluster_to_pin"
set untimed 0
foreach sram $srams {
  set sram_name [plain [$sram getName]]
  set cluster ""
  if {[regexp {u_buf\[([0-9]+)\]} $sram_name -> k] && [dict exists $spare_clusters channel_$k]} {
    set cluster channel_$k
    lassign [cluster_box $cluster] cx0 cy0 cx1 cy1
  }
  foreach pin [get_pins -of_objects [get_cells [pattern $sram_name]]] {
    set iterm [db_pin $pin]
    if {$iterm == "NULL" || ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "A_CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    set ends [find_timing_paths -to $pin -path_delay $min_max]
    if {$ends == {} || [[lindex $ends 0] is_unconstrained]} {
      incr untimed
      continue
    }
    set terms [path_terms [lindex $ends 0]]
    set terms [report_terms $terms [report_text -to $pin -path_delay $min_max -format full_clock_expanded -digits 4]]
    set start_inst [$block findInst [lindex [split [dict get $terms start] /] 0]]
    if {$start_inst == "NULL"} {
      set start_inst [$block findInst [pattern [lindex [split [dict get $terms start] /] 0]]]
    }
    lassign [centre $start_inst] sx sy
    lassign [pin_centre $iterm] px py
    set to_start -
    set to_pin -
    if {$cluster != ""} {
      set to_start [format %.1f [expr {max(0.0, max($cx0 - $sx, $sx - $cx1)) + max(0.0, max($cy0 - $sy, $sy - $cy1))}]]
      set to_pin [format %.1f [expr {max(0.0, max($cx0 - $px, $px - $cx1)) + max(0.0, max($cy0 - $py, $py - $cy1))}]]
    }
    regsub {\[[0-9]+\]$} $pin_name {} class
    puts $sram_out [join [list $sram_name $pin_name $class \
      {*}[lmap key {slack check arrival capture launch clock_to_q cells wires hold_cells} {format %.4f [dict get $terms $key]}] \
      [plain [dict get $terms start]] [format %.2f $sx] [format %.2f $sy] [format %.2f $px] [format %.2f $py] \
      [format %.1f [expr {abs($sx - $px) + abs($sy - $py)}]] [expr {$cluster == "" ? "-" : $cluster}] $to_start $to_pin] "\t"]
  }
}
close $sram_out
puts "SRAM inputs without a timed path (tied): $untimed"

# HOLD BUFFERS BY PIN CLASS
# Each hold buffer counts for the SRAM pin classes that its output reaches
# through logic, as the survey's SRAM class does.
proc sram_classes {net} {
  global reach_of sram_master
  if {[info exists reach_of($net)]} {
    return $reach_of($net)
  }
  set reach_of($net) {}
  set classes {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] == $sram_master} {
      regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} class
      lappend classes $class
      continue
    }
    if {[stops_at $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
        lappend classes {*}[sram_classes [$output getNet]]
      }
    }
  }
  set reach_of($net) [lsort -unique $classes]
  return $reach_of($net)
}

set buffer_out [open $out_dir/$run.$step.hold_buffers.tsv w]
puts $buffer_out "buffer\tclasses\tx\ty"
set hold_total 0
foreach inst [$block getInsts] {
  if {![is_hold_buffer [$inst getName]]} {
    continue
  }
  incr hold_total
  set classes [sram_classes [[$inst findITerm X] getNet]]
  lassign [centre $inst] x y
  puts $buffer_out [join [list [$inst getName] [expr {$classes == {} ? "-" : [join $classes +]}] [format %.2f $x] [format %.2f $y]] "\t"]
}
close $buffer_out
puts "hold buffers: $hold_total"
