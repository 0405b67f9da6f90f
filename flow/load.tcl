source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(FLOW_BUILD)
set sdc_files $::env(FLOW_SDC)
set_thread_count $::env(FLOW_THREADS)

foreach lib $slow_libs {
  read_liberty $lib
}

# Reads the checkpoint of a stage, or the netlist at the first stage.
proc load_design {stage} {
  global tech_lef cell_lefs design_top build_dir sdc_files rc_script
  if {$stage == "netlist"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
  } else {
    read_db $build_dir/$stage.odb
  }
  foreach sdc $sdc_files {
    read_constraints $sdc
  }
  source $rc_script
}

# Every object query in the constraints must match something.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::flow_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::flow_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# The core side of an input pad.
proc core_net_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      set core [$inst findITerm p2c]
      if {$core != "NULL" && [$core getNet] != "NULL"} {
        return [$core getNet]
      }
    }
  }
  error "no core-side net on input pad $port"
}

# Brackets in the patterns stand for themselves, as in bus names.
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

# The netlist leaves out the cells that carry no logic: bond pads, corners
# and I/O fillers.
proc save_stage {stage} {
  global build_dir bondpad_master pad_corner pad_fillers
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
  write_verilog -remove_cells [list $bondpad_master $pad_corner {*}$pad_fillers] $build_dir/$stage.v
}
