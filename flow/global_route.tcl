source [file join [file dirname [info script]] corners.tcl]
open_stage 4_1_cts

# LAYERS
# Metal1 carries the cell pins and rails, so it gets Metal2's share.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ROUTE
# A route with edges beyond their real tracks stops the stage, so detailed
# routing never starts from one. Overflow against the adjusted capacity
# alone is reported and accepted.
global_route -congestion_report_file $build_dir/5_1_grt.congestion.rpt

# REPAIR
# Timing is repaired on the global routes, and the nets that the repair
# touched are routed again.
estimate_parasitics -global_routing
report_stage 5_1_grt_before
global_route -start_incremental
repair $setup_margin
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/5_1_grt.congestion.rpt

# ANTENNAS
set antenna_margin 10
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_antennas -report_file $build_dir/5_1_grt.antenna.rpt

estimate_parasitics -global_routing
report_stage 5_1_grt
save_stage 5_1_grt
