source [file join [file dirname [info script]] load.tcl]
set stage $::env(FLOW_CHECK_STAGE)
load_design $stage

set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
# An output port that carries a clock of its own (the forwarded tx_clk) is
# the clock's source, not an endpoint.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
check_setup -verbose -unconstrained_endpoints > $build_dir/$stage.unconstrained.rpt
set report [open $build_dir/$stage.unconstrained.rpt]
set unconstrained {}
foreach line [split [read $report] "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ni $clock_sources} {
    lappend unconstrained $endpoint
  }
}
close $report
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# MACROS
# Each SRAM lies inside the core, on the manufacturing grid and on a row,
# in a legal orientation, fixed in place, and clear of the others.
set dbu [$block getDbUnitsPerMicron]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend failures "macro $name is turned [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  if {([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the rows"
  }
}
foreach first $macros {
  foreach second $macros {
    if {$first == $second || [$first getId] > [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [$first getName] and [$second getName] overlap"
    }
  }
}
if {[llength $macros] != 6} {
  lappend failures "[llength $macros] macros, expected 6"
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      if {$open_pins < 10} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file $build_dir/$stage.$net.grid.rpt} message]} {
    lappend failures "grid of $net: $message"
  }
}

foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
# A run that only records its misses passes them on to its report.
if {[llength $failures] > 0 && $::env(FLOW_CHECKS) != "record"} {
  error "[llength $failures] checks failed on $stage"
}
puts "checks passed on $stage"
