source [file join [file dirname [info script]] corners.tcl]
open_stage 5_4_tx

set block [ord::get_db_block]

# FILLERS
# An ECO can leave gaps; plain fill cells close them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# CHECKS
detailed_route -check_only -output_drc $build_dir/6_final.drc.rpt
check_antennas -report_file $build_dir/6_final.antenna.rpt

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}}]]
write_verilog -remove_cells $fillers $build_dir/6_final.v

# TIMING
extract_corners
report_stage 6_final
set paths $build_dir/6_final.paths.rpt
file delete $paths
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end >> $paths
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
