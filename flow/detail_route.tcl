source [file join [file dirname [info script]] corners.tcl]
open_stage 5_1_grt

# FILLERS
# Plain fill cells only, placed before routing: the decap cells break M1.b.
filler_placement $filler_cells
global_connect
check_placement

# ROUTE
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/5_2_route.drc.rpt
check_antennas -report_file $build_dir/5_2_route.antenna.rpt

save_stage 5_2_route

# TIMING
# Extraction comes after the database is written, as it drops the router's
# patches.
extract_corners
report_stage 5_2_route
