source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BACKEND_BUILD)
set func_sdc $::env(BACKEND_FUNC_SDC)
set shift_sdc $::env(BACKEND_SHIFT_SDC)
set_thread_count $::env(BACKEND_THREADS)

# LIBRARIES
set fast_libs [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Reads a stage's database and times it in both modes at both corners. The
# scenes slow and fast belong to func, shift_slow and shift_fast to shift.
# Port budgets count from the clock tree once it is built.
proc open_stage {stage {tree_built 1}} {
  global build_dir rc_script
  set ::clock_tree_built $tree_built
  read_db $build_dir/$stage.odb
  read_modes
  source $rc_script
  kit_via_resistance
}

# Clocks are propagated in both modes once the tree is built.
proc read_modes {} {
  global func_sdc shift_sdc slow_libs fast_libs
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  if {[llength [get_scenes]] < 4} {
    define_scene shift_slow -mode shift -liberty $slow_libs
    define_scene shift_fast -mode shift -liberty $fast_libs
  }
  foreach mode {shift func} {
    set_mode $mode
    if {$::clock_tree_built} {
      set_propagated_clock [all_clocks]
    }
  }
}

# FILL
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# REPAIR
# Hold into the SRAMs keeps a further margin, given to repair as extra hold
# uncertainty on their clock pins and taken off again for the reports. The
# tx outputs are left out: the tx_clk delay chain sets their window, whose
# width no change of the data path alters, so repair would only trade one
# corner against the other. Slew and capacitance keep 10% of their limits in
# hand, since sign-off reads its own extraction.
set setup_margin 0.05
# The ECO repairs on the routed extraction, which read the worst slow-corner
# path 0.051 ns better than sign-off's in run r28a (+0.023 against -0.028 ns,
# u_core.u_solver.overflow_cand_q). Release 1.6 asks for +0.30 ns of core
# setup at sign-off, so the ECO aims that far and keeps the gap beyond it.
set eco_setup_margin 0.35
set hold_margin 0.05
set sram_hold_margin 0.1
set hold_uncertainty 0.05
set design_rule_margin 10

# Further options of the router's hold repair come from the build
# (BACKEND_HOLD_OPTIONS), since they are the router's own.
proc hold_repair_options {} {
  if {[info exists ::env(BACKEND_HOLD_OPTIONS)]} {
    return $::env(BACKEND_HOLD_OPTIONS)
  }
  return {}
}

proc repair {setup_margin} {
  global sram_master hold_margin sram_hold_margin hold_uncertainty design_rule_margin
  set tx_ports [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}]
  set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "name == A_CLK"]
  set_false_path -to $tx_ports
  repair_design -slew_margin $design_rule_margin -cap_margin $design_rule_margin
  repair_timing -setup -setup_margin $setup_margin
  set_clock_uncertainty -hold [expr {$hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_clocks
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  # Hold buffers go in after the design-rule repair, and one that drives a
  # long wire can break a slew limit (run r28a: a buf_1 in front of an SRAM
  # address pin, 0.797 ns at slow against 0.595 ns). Design rules are
  # repaired again, and hold once more where that resizing took hold slack.
  repair_design -slew_margin $design_rule_margin -cap_margin $design_rule_margin
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  unset_clock_uncertainty -hold $sram_clocks
  unset_path_exceptions -to $tx_ports
}

# PARASITICS
# Sign-off times the slow corner with 1.12 times the extracted capacitance
# and the fast corner with 0.88 times, so each corner reads its own copy of
# the extraction with the capacitance unit scaled.
set capacitance_scales {slow 1.12 fast 0.88}

proc extract_corners {} {
  global build_dir platform_dir capacitance_scales
  set extracted $build_dir/extracted.spef
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $extracted
  set text [read [set in [open $extracted]]]
  close $in
  foreach {corner scale} $capacitance_scales {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no *C_UNIT 1 PF line in $extracted"
    }
    set out [open $build_dir/$corner.spef w]
    puts -nonewline $out $scaled
    close $out
    foreach scene [list $corner shift_$corner] {
      read_spef -corner $scene $build_dir/$corner.spef
    }
  }
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Mean of the early and late arrival of a rising clock edge at a pin, in one
# scene, or an empty string where the pin sees the clock inverted.
proc clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  foreach line [split $text "\n"] {
    if {[regexp {^\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $line -> early late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc mean_arrival {pins scene} {
  set times {}
  foreach pin $pins {
    set time [clock_arrival $pin $scene]
    if {$time != ""} {
      lappend times $time
    }
  }
  if {$times == {}} {
    error "no rising clock edge reaches [llength $pins] pins in $scene"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Worst slack of the checks that end on the given pins or ports.
proc worst_slack_to {ends scene path_delay} {
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay $path_delay -to $ends -format end -group_path_count 100000
  }
  set slacks [regexp -all -inline -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
  if {$slacks == {}} {
    error "no $path_delay check on [llength $ends] ends in $scene"
  }
  return [tcl::mathfunc::min {*}[lmap {match slack} $slacks {set slack}]]
}

# Hold buffers that feed an SRAM input, directly or through other hold
# buffers.
proc sram_hold_buffers {} {
  global sram_master
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] != $sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      while {$net != "NULL" && ![$iterm isOutputSignal]} {
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
        if {$driver == "" || ![string match hold* [$driver getName]]} {
          break
        }
        incr count
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  return $count
}

# Setup and hold of every scene, the SRAM inputs' hold and the tx outputs,
# one line each, into the log and NAME.rpt.
proc report_stage {name} {
  global build_dir sram_master
  set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] \
    -filter "direction == input"]
  set tx_ports [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}]
  set lines {}
  foreach scene {slow fast shift_slow shift_fast} {
    lappend lines [format "%-10s setup %8.3f tns %10.3f   hold %8.3f tns %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  foreach scene {slow fast} {
    lappend lines [format "%-10s SRAM input hold %.3f   tx output setup %.3f hold %.3f" $scene \
      [worst_slack_to $sram_inputs $scene min] \
      [worst_slack_to $tx_ports $scene max] [worst_slack_to $tx_ports $scene min]]
  }
  lappend lines "hold buffers into SRAM inputs: [sram_hold_buffers]"
  set out [open $build_dir/$name.rpt w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}
