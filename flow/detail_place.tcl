source [file join [file dirname [info script]] load.tcl]
load_design 3_2_stitch

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# REPAIR
estimate_parasitics -placement
repair_design

# SCAN ENABLE TREE
set scan_enable_fanout 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SCE" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  set scan_enable_fanout [expr {max($scan_enable_fanout, $sinks)}]
}
puts "scan enable: largest fanout $scan_enable_fanout"
if {$scan_enable_fanout > $scan_enable_max_fanout} {
  error "scan_en reaches $scan_enable_fanout flops from one net, over $scan_enable_max_fanout"
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_place
