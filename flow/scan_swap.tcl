source [file join [file dirname [info script]] load.tcl]
load_design 2_1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
array set twin $scan_swap

set scan_enable [core_net_of_port $scan_enable_port]

# TX PAD REGISTERS
# The registers that drive the transmit pads stay plain flops and out of the
# chains. Their test muxes already put the scan outputs on their D pins.
set pad_drivers {}
foreach port [ports_matching $pad_register_outputs] {
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
      foreach driver [[[$pad findITerm c2p] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          lappend pad_drivers [$driver getInst]
        }
      }
    }
  }
}
foreach inst $pad_drivers {
  if {![info exists twin([[$inst getMaster] getName])]} {
    error "transmit pad [$inst getName] is driven by [[$inst getMaster] getName], not by a flop"
  }
}
if {[llength $pad_drivers] != [llength [ports_matching $pad_register_outputs]]} {
  error "[llength $pad_drivers] flops drive the [llength [ports_matching $pad_register_outputs]] transmit pads"
}

# SWAP
# dbInst::swapMaster wants equal pin lists, so each flop is made anew from
# its twin under a temporary name, takes over the old pins' nets and group,
# and then the old name.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists twin($master_name)] || $inst in $pad_drivers} {
    continue
  }
  set name [$inst getName]
  set new [odb::dbInst_create $block [$db findMaster $twin($master_name)] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL"} {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$new findITerm SCE] connect $scan_enable
  set group [$inst getGroup]
  if {$group != "NULL"} {
    $group addInst $new
  }
  odb::dbInst_destroy $inst
  $new rename $name
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[info exists twin([[$inst getMaster] getName])] && $inst ni $pad_drivers} {
    incr left
  }
}
puts "scan swap: $swapped flops swapped, $left left, [llength $pad_drivers] tx pad registers kept"
if {$left > 0 || $swapped == 0} {
  error "scan swap incomplete"
}

# OUTLINE FOR THE TARGET UTILIZATION
# The core that holds the cells with their scan flops, and the SRAMs, at the
# target utilization, at the present core's aspect ratio.
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" || [$master isBlock]} {
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set core [$block getCoreArea]
set aspect [expr {double([$core dy]) / [$core dx]}]
set core_width [expr {sqrt($area / ($utilization_target / 100.0) / $aspect)}]
set core_height [expr {$core_width * $aspect}]
set core_margin [expr {$seal_ring_offset + $bondpad_size + $pad_depth + $ring_space}]
puts [format "outline at %.0f%%: cells and SRAMs %.0f um2, core %.0f x %.0f um, die %.0f x %.0f um" \
  $utilization_target $area $core_width $core_height \
  [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]]

save_stage 2_2_scan
