source [file join [file dirname [info script]] load.tcl]
set stage $::env(FLOW_CHECK_STAGE)
load_design $stage

set block [ord::get_db_block]
estimate_parasitics -placement

# TIMING
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/$stage.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/$stage.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/$stage.drv.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]

# FUNCTIONAL ENDPOINTS
# The scan data pins keep their setup and hold checks in the functional
# mode, where scan_en holds them unread. For this report alone they are cut,
# which leaves the paths that the function uses.
set_false_path -to [get_pins -hierarchical */SCD]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $build_dir/$stage.setup_functional.rpt
set functional_wns [worst_slack -max]
set functional_tns [total_negative_slack -max]
set functional_hold [worst_slack -min]

# AREA
# Cell area excludes the pad ring, the SRAMs and fill.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] == "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# STATIC DROP
# Cell power comes from the default activity (0.1 transitions a cycle) at
# the slow corner. The supply pads' feed points are the only sources. The
# power figure leaves out the pads, which draw on their own supply.
set_power_activity -global -activity 0.1
report_power > $build_dir/$stage.power.rpt
set groups [sta::design_power [sta::cmd_scene]]
set power_w [expr {[lindex $groups 3] - [lindex $groups 23]}]
set_pdnsim_net_voltage -net VDD -voltage $core_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $build_dir/$net.vsrc -voltage_file $build_dir/$stage.$net.voltage.csv
  set drop($net) 0.0
  set csv [open $build_dir/$stage.$net.voltage.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    set volts [lindex [split $line ,] end]
    set off [expr {abs($volts - ($net == "VDD" ? $core_volts : 0.0))}]
    set drop($net) [expr {max($drop($net), $off)}]
  }
  close $csv
}

set metrics [open $build_dir/$stage.metrics w]
puts $metrics [format "setup_wns_ns %.3f" $wns]
puts $metrics [format "setup_tns_ns %.3f" $tns]
puts $metrics [format "hold_wns_ns %.3f" $hold]
puts $metrics [format "functional_setup_wns_ns %.3f" $functional_wns]
puts $metrics [format "functional_setup_tns_ns %.3f" $functional_tns]
puts $metrics [format "functional_hold_wns_ns %.3f" $functional_hold]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.0f" $cell_area]
puts $metrics [format "macro_area_um2 %.0f" $macro_area]
puts $metrics [format "core_area_um2 %.0f" $core_area]
puts $metrics [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $metrics [format "power_mw %.1f" [expr {1000.0 * $power_w}]]
puts $metrics [format "ir_vdd_pct %.2f" [expr {100.0 * $drop(VDD) / $core_volts}]]
puts $metrics [format "ir_vss_pct %.2f" [expr {100.0 * $drop(VSS) / $core_volts}]]
close $metrics
