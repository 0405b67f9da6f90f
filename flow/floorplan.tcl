source [file join [file dirname [info script]] load.tcl]
load_design netlist

# OUTLINE
set core_margin [expr {$seal_ring_offset + $bondpad_size + $pad_depth + $ring_space}]
initialize_floorplan -site $core_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] pads.tcl]
source [file join [file dirname [info script]] macros.tcl]

save_stage 2_1_floorplan
