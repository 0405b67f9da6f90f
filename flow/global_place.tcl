source [file join [file dirname [info script]] load.tcl]
load_design 2_3_pdn

set_dont_use $dont_use_cells
source [file join [file dirname [info script]] pad_registers.tcl]

# GLOBAL PLACEMENT
set options [list -density $place_density -pad_left 1 -pad_right 1]
if {$place_timing_driven} {
  lappend options -timing_driven
}
global_placement {*}$options

# SPARES
# Placed in the logic's whitespace once it has its places, and fixed before
# detailed placement legalizes around them.
source [file join [file dirname [info script]] spares.tcl]

save_stage 3_1_gpl
