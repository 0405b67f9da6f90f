source [file join [file dirname [info script]] func.sdc]

# SCAN ENABLE
# Synthesis and the placement stages read these functional constraints, so
# scan_en is released here and the scan paths between flops are timed from
# the start. Hold is repaired only from the clock tree on, where the back end
# reads func.sdc and shift.sdc themselves.
# test_mode stays low, so a chain that passes from one clock root to another
# is timed only by the shift mode at sign-off. The tester moves scan_en only
# while the clocks are stopped, so only its setup is timed.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# FORWARDED CLOCK BEFORE THE TREE
# With ideal clocks tx_clk lacks its pad and forwarding delay, about 7 ns at
# the slow corner, so the tx outputs would miss by as much and pull synthesis
# and repair off course. They are cut until the tree is built, and timed
# again when this file is sourced after it, in the same session too.
set tx_outputs [get_ports {tx_data[*] tx_valid tx_sog tx_uncorrectable}]
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_false_path -to $tx_outputs
} else {
  unset_path_exceptions -to $tx_outputs
}
