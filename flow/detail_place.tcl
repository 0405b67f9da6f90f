source [file join [file dirname [info script]] load.tcl]
load_design 3_2_stitch

set_dont_use $dont_use_cells
set block [ord::get_db_block]

# REPAIR
estimate_parasitics -placement
repair_design

# Long solver nets on small drivers left the placement 0.54 ns short (run
# r46a), which the tree stage's repair had to recover with its own margin.
# Only the worst ends are repaired, and no cell is sized down or taken out:
# an open repair here resized 6,437 cells and removed 2,089 buffers, and
# the trees built on that netlist took 505 hold buffers (run r46c).
repair_timing -setup -repair_tns 0 -skip_size_down -skip_buffer_removal -skip_pin_swap

source [file join [file dirname [info script]] scan_enable_tree.tcl]

# SCAN ENABLE FANOUT
set scan_enable_fanout 0
foreach net [$block getNets] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] == "SCE"} {
      incr sinks
    }
  }
  set scan_enable_fanout [expr {max($scan_enable_fanout, $sinks)}]
}
puts "scan enable: largest fanout $scan_enable_fanout"
if {$scan_enable_fanout > $scan_enable_max_fanout} {
  error "scan_en reaches $scan_enable_fanout flops from one net, over $scan_enable_max_fanout"
}

# FENCE MEMBERS
# Buffers that placement and repair put inside a channel join no group, and
# legalization would push them out of the exclusive fence, by up to 240 um.
# Each one whose place lies in a channel joins that channel's group.
set joined 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region == "NULL"} {
    continue
  }
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] getType] != "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
}
puts "fence members added: $joined"

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 3_3_place
