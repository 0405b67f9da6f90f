source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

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
  # The timing view is made from the same file that is handed off.
  read_sdc $::env(BACKEND_FUNC_SDC)
  set_propagated_clock [all_clocks]
  source $rc_script
  kit_via_resistance
  set spef $handoff_dir/${design_top}_$part.spef
  write_timing_spef $spef [dict get {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} $part]
  read_spef $spef
  report_parasitic_annotation

  # TIMING VIEW
  puts [format "%s setup %.3f hold %.3f" $part [worst_slack -max] [worst_slack -min]]
  set lib $handoff_dir/${design_top}_$part.lib
  write_timing_model -library_name ${design_top}_$part -cell_name $design_top $lib

  # A view that does not parse stops the session here.
  read_liberty $lib
}
