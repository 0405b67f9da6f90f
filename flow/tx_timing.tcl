source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set build_dir $::env(BACKEND_BUILD)
set stage $::env(TX_STAGE)
set corner $::env(TX_CORNER)
set_thread_count $::env(BACKEND_THREADS)

# LIBRARIES
# One corner a session. With both corners loaded the forwarded clock's
# latency mixes them, and the tx outputs read up to 0.3 ns off sign-off.
array set corner_libs [list \
  slow $slow_libs \
  fast [list \
    $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]]
array set corner_scale {slow 1.12 fast 0.88}
foreach lib $corner_libs($corner) {
  read_liberty $lib
}

read_db $build_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(BACKEND_FUNC_SDC)
set_propagated_clock [all_clocks]
source $rc_script
kit_via_resistance

# PARASITICS
set spef $build_dir/$stage.tx_$corner.spef
write_timing_spef $spef $corner_scale($corner)
read_spef $spef
file delete $spef

# SLACKS
# Worst setup and hold slack of each tx output, in ns.
proc slack_to {port path_delay} {
  with_output_to_variable text {
    report_checks -path_delay $path_delay -to [get_ports $port] -format end -digits 4
  }
  if {![regexp -line {(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text -> slack]} {
    error "no $path_delay check on $port"
  }
  return $slack
}

set out [open $::env(TX_OUT) w]
puts $out "port\tcorner\tsetup\thold"
foreach port [lsort -dictionary [lmap bterm [get_ports {tx_data* tx_valid tx_sog tx_uncorrectable}] {get_full_name $bterm}]] {
  puts $out [format "%s\t%s\t%.4f\t%.4f" $port $corner [slack_to $port max] [slack_to $port min]]
}
close $out
puts "tx timing: $stage at $corner written to $::env(TX_OUT)"
