set root [file normalize [file join [file dirname [info script]] ..]]
source $root/flow/settings.tcl

# INPUTS
foreach name {FRAME_CORNER FRAME_DEF FRAME_SPEF} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    error "$name is not set"
  }
}
set corner $::env(FRAME_CORNER)
set def_file $::env(FRAME_DEF)
set spef_file $::env(FRAME_SPEF)

# LIBRARIES
set corner_libs(slow) $slow_libs
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
if {![info exists corner_libs($corner)]} {
  error "FRAME_CORNER is $corner, not slow or fast"
}
set libs [concat $corner_libs($corner) [list $root/views/bondpad_70x70.lib]]
foreach file [concat $libs [list $tech_lef] $cell_lefs [list $def_file $spef_file $root/constraints/func.sdc]] {
  if {![file isfile $file]} {
    error "missing input $file"
  }
}
foreach lib $libs {
  read_liberty $lib
}

# LAYOUT
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
read_sdc $root/constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef_file

# A fault case may add constraints here (FRAME_EXTRA).
if {[info exists ::env(FRAME_EXTRA)] && $::env(FRAME_EXTRA) != ""} {
  source $::env(FRAME_EXTRA)
}

# FRAME CLEAR
# spi_cs_n rising right after the 40th (or 8th) spi_sclk edge clears the
# frame registers, and the clear reaches the holding registers' D pins
# through the registers' clear-to-Q arcs. The timer follows those arcs only
# when asked, so they are enabled here and the hold check is read at every
# D pin of the holding registers and request toggles.
sta::set_preset_clr_arcs_enabled 1
set holding {}
foreach cell [get_cells -quiet {u_core.u_spi.write_* u_core.u_spi.read_toggle* u_core.u_spi.read_address*}] {
  if {[string match sg13g2_*df* [get_property $cell ref_name]]} {
    lappend holding $cell
  }
}
if {[llength $holding] == 0} {
  error "no holding register of u_core.u_spi in $def_file"
}
set endpoints [get_pins -of_objects $holding -filter "name == D"]
set paths [find_timing_paths -from [get_ports spi_cs_n] -to $endpoints -path_delay min -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "no hold path from spi_cs_n to the holding registers"
}
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {$worst == "" || $slack < $worst} {
    set worst $slack
    set worst_endpoint $endpoint
  }
}
set path_count [llength $paths]
report_checks -from [get_ports spi_cs_n] -to [get_pins $worst_endpoint] -path_delay min -fields {slew cap fanout}
puts [format "corner %s, SPEF %s" $corner $spef_file]
puts [format "frame clear hold: %d paths, worst slack %.3f ns at %s" $path_count $worst $worst_endpoint]
if {$worst < 0} {
  error [format "frame clear hold missed by %.3f ns" [expr {-$worst}]]
}
