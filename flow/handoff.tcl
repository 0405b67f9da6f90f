source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(BACKEND_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
set part $::env(HANDOFF_PART)
set_thread_count $::env(BACKEND_THREADS)

# LIBRARIES
# The layout session reads the slow corner, as the layout stages do. Each
# timing session reads its own corner alone.
array set part_libs [list \
  layout $slow_libs \
  slow_1p08V_125C $slow_libs \
  typ_1p20V_25C [list \
    $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast_1p32V_m40C [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![info exists part_libs($part)]} {
  error "no hand-off session named $part"
}
foreach lib $part_libs($part) {
  read_liberty $lib
}

read_db $build_dir/6_final.odb

if {$part == "layout"} {
  # ABSTRACT AND NETLIST
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$design_top.lef
  read_lef $handoff_dir/$design_top.lef
  set block [ord::get_db_block]
  set fillers [lsort -unique [lmap inst [$block getInsts] {
    expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}}]]
  write_verilog -remove_cells $fillers $handoff_dir/$design_top.v

  # CONSTRAINTS
  read_sdc -mode func $::env(BACKEND_FUNC_SDC)
  read_sdc -mode shift $::env(BACKEND_SHIFT_SDC)
  foreach mode {func shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
    write_sdc -mode $mode $handoff_dir/${design_top}_$mode.sdc
  }
} else {
  # PARASITICS
  # Without -for_timing the extraction keeps its coupling capacitances for
  # the SPEF, and the timer sees none of it until the file is read back. The
  # timing view is then made from the same file that is handed off. The
  # rules hold one process model, so the slow and fast files take 1.12 and
  # 0.88 times its capacitance, as sign-off does.
  read_sdc $::env(BACKEND_FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $rc_script
  kit_via_resistance
  set spef $handoff_dir/${design_top}_$part.spef
  extract_parasitics -pairs -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.nominal
  set scale [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $part]
  set text [read [set in [open $spef.nominal]]]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no *C_UNIT 1 PF line in $spef.nominal"
  }

  # PORT NETS
  # Each signal port's net runs from its pin over the bond pad to the pad
  # cell, across the bond pad, whose own metal and vias the extraction
  # does not see. It read these nets at 1.62 pF with 60 ohm of vias in
  # series (run r31), and the views' pad paths came out up to 0.19 ns later
  # than sign-off's, which gives these nets no wire and loads each pad with
  # its pins and the board's load alone. The views keep each port net's
  # connections with no capacitance or resistance, as sign-off reads them.
  # A net left out of the file would get the timer's own estimate instead.
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set port_nets [$net getName] 1
    }
  }
  set ids {}
  set map_start [string first "\n*NAME_MAP\n" $text]
  set map_end [string first "\n*PORTS\n" $text]
  if {$map_start < 0 || $map_end < $map_start} {
    error "no *NAME_MAP before *PORTS in $spef.nominal"
  }
  foreach line [split [string range $text $map_start $map_end] "\n"] {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $port_nets $name]} {
      dict set ids $id 1
    }
  }
  if {[dict size $ids] != [dict size $port_nets]} {
    error "[dict size $port_nets] port nets, [dict size $ids] of them in the name map"
  }
  set out [open $spef w]
  set at [string first "\n*D_NET " $text]
  puts -nonewline $out [string range $text 0 $at]
  set dropped 0
  while {$at >= 0} {
    set next [string first "\n*D_NET " $text [expr {$at + 1}]]
    set stop [expr {$next < 0 ? [string length $text] - 1 : $next}]
    regexp {^\*D_NET (\S+)} [string range $text [expr {$at + 1}] [expr {$at + 80}]] -> id
    set block [string range $text [expr {$at + 1}] $stop]
    if {[dict exists $ids $id]} {
      set conn [string first "\n*CONN\n" $block]
      set wire [string first "\n*CAP\n" $block]
      if {$wire < 0} {
        set wire [string first "\n*RES\n" $block]
      }
      if {$conn < 0 || $wire < $conn} {
        error "port net $id has no *CONN section before its wire in $spef.nominal"
      }
      puts -nonewline $out "*D_NET $id 0[string range $block $conn $wire]*END\n"
      incr dropped
    } else {
      puts -nonewline $out $block
    }
    set at $next
  }
  close $out
  if {$dropped != [dict size $ids]} {
    error "$dropped of [dict size $ids] port nets found in $spef.nominal"
  }
  puts "port nets without wire in the SPEF: $dropped"
  file delete $spef.nominal
  read_spef $spef
  report_parasitic_annotation

  # TIMING VIEW
  puts [format "%s setup %.3f hold %.3f" $part [worst_slack -max] [worst_slack -min]]
  set lib $handoff_dir/${design_top}_$part.lib
  write_timing_model -library_name ${design_top}_$part -cell_name $design_top $lib

  # A view that does not parse stops the session here.
  read_liberty $lib
}
