source [file join [file dirname [info script]] corners.tcl]
open_stage 6_0_base

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# BASE
# Every cell's master and place, to prove at the end that the change is
# made in wires alone.
array unset base
foreach inst [$block getInsts] {
  set base([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REGISTERS BY NAME
# Flip-flops keep the RTL's register names, with the synthesis suffix after
# a '$'.
array unset register
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^([^$]+)\$_} $name -> rtl_name]} {
    set register($rtl_name) $inst
  }
}

proc register_of {rtl_name} {
  global register
  if {![info exists register($rtl_name)]} {
    error "no register $rtl_name in the base layout"
  }
  return $register($rtl_name)
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SPARES
# A free spare has its output on no net. The nearest free one of a master
# is taken, freed from its keep for the rewiring and kept again after it.
proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set used_spares {}
proc take_spare {master near} {
  global block used_spares
  lassign $near x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] != $master
        || [[output_term $inst] getNet] != "NULL" || [lsearch -exact $used_spares $inst] >= 0} {
      continue
    }
    lassign [centre_of $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best == "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best == ""} {
    error "no free spare $master left"
  }
  lappend used_spares $best
  $best setDoNotTouch 0
  return $best
}

# CONNECTIONS
# Each changed net is recorded, so that it alone loses its wires.
set touched {}
proc touch {net} {
  global touched
  if {$net != "NULL" && [lsearch -exact $touched $net] < 0} {
    lappend touched $net
  }
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
}

set eco_nets 0
proc gate {master near inputs} {
  global block eco_nets
  set inst [take_spare $master $near]
  foreach {pin net} $inputs {
    attach $inst $pin $net
  }
  set net [odb::dbNet_create $block [format "eco_net_%d" $eco_nets]]
  incr eco_nets
  attach $inst [[[output_term $inst] getMTerm] getName] $net
  $inst setDoNotTouch 1
  puts [format "eco: %-34s %-16s %s" [$inst getName] $master [join [lmap {pin source} $inputs {
    format "%s=%s" $pin [$source getName]}] " "]]
  return $net
}

# The net that a register drives, or a net of the same value behind
# non-inverting buffers, whichever has the fewest loads: the sources of the
# change keep within the fanout limit of 8.
proc source_net {rtl_name} {
  set net [[[register_of $rtl_name] findITerm Q] getNet]
  set best $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set buffered [[output_term $inst] getNet]
      if {[llength [$buffered getITerms]] < [llength [$best getITerms]]} {
        set best $buffered
      }
    }
  }
  if {[llength [$best getITerms]] > 8} {
    error "$rtl_name drives [llength [$best getITerms]] pins, and no buffer of it has room"
  }
  return $best
}

proc d_net {rtl_name} {
  return [[[register_of $rtl_name] findITerm D] getNet]
}

proc feed_d {rtl_name net} {
  attach [register_of $rtl_name] D $net
}

# SOFT RESET HOLDS INT_STATUS
# D = D & ~CONTROL.SOFT_RESET on each bit, as a NAND2 and an inverter.
set control [register_of u_core.u_regs.control\[1\]]
set soft_reset_n [gate sg13g2_inv_1 [centre_of $control] [list A [source_net u_core.u_regs.control\[1\]]]]
for {set bit 0} {$bit < 5} {incr bit} {
  set name u_core.u_regs.int_status\[$bit\]
  set near [centre_of [register_of $name]]
  set held_n [gate sg13g2_nand2_1 $near [list A [d_net $name] B $soft_reset_n]]
  feed_d $name [gate sg13g2_inv_1 $near [list A $held_n]]
}

# ID 0x52534432
# A read of address 0 flips bits 0 and 1 of the held read word:
# select = reg_rd & (read_address == 0), D = D ^ select.
set spi_read [register_of u_core.u_spi.reg_rd]
set near [centre_of $spi_read]
foreach bit {0 1 2 3 4 5 6} {
  set address($bit) [source_net u_core.u_spi.read_address\[$bit\]]
}
set zero_01 [gate sg13g2_nor2_1 $near [list A $address(0) B $address(1)]]
set zero_23 [gate sg13g2_nor2_1 $near [list A $address(2) B $address(3)]]
set zero_45 [gate sg13g2_nor2_1 $near [list A $address(4) B $address(5)]]
set low_set [gate sg13g2_nand2_1 $near [list A $zero_01 B $zero_23]]
set high_or_idle [gate sg13g2_nand2_1 $near [list A $zero_45 B [source_net u_core.u_spi.reg_rd]]]
set low_zero [gate sg13g2_nor2_1 $near [list A $low_set B $address(6)]]
set low_zero_n [gate sg13g2_inv_1 $near [list A $low_zero]]
set select [gate sg13g2_nor2_1 $near [list A $low_zero_n B $high_or_idle]]
foreach bit {0 1} {
  set name u_core.u_regs.reg_rd_word\[$bit\]
  feed_d $name [gate sg13g2_xor2_1 [centre_of [register_of $name]] [list A [d_net $name] B $select]]
}

# TIES
# A tie whose spares were all taken drives nothing and stays in place.
foreach net $touched {
  if {[llength [$net getITerms]] == 1} {
    puts "eco: [$net getName] is left with its tie cell alone"
  }
}

# ROUTE
# Only the nets whose pins changed lose their wires. The router may move
# neighbouring wires, which stay on the metal and via layers.
global_route -start_incremental
foreach net $touched {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $used_spares] spares used, [llength $touched] nets rerouted"
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/6_final.drc.rpt
check_antennas -report_file $build_dir/6_final.antenna.rpt

# FROZEN BASE
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists base($name)]
      || $base($name) != [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    puts "eco: $name differs from the base layout"
    incr moved
  }
}
if {$moved > 0 || [llength [$block getInsts]] != [array size base]} {
  error "the ECO changed $moved cells of the base layout"
}

# RECORD
set out [open $build_dir/eco_spares.tsv w]
puts $out "instance\tmaster\toutput_net"
foreach inst $used_spares {
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] [[[output_term $inst] getNet] getName]] "\t"]
}
close $out

# OUTPUTS
save_stage 6_final
set fillers [lsort -unique [lmap inst [$block getInsts] {
  expr {[string match sg13g2_fill_* [[$inst getMaster] getName]] ? [[$inst getMaster] getName] : [continue]}}]]
write_verilog -remove_cells $fillers $build_dir/6_final.v

# TIMING
extract_corners
report_stage 6_final
set paths $build_dir/6_final.paths.rpt
file delete $paths
foreach scene {slow fast shift_slow shift_fast} {
  report_checks -scenes $scene -path_delay max -group_path_count 3 -format end >> $paths
  report_checks -scenes $scene -path_delay min -group_path_count 3 -format end >> $paths
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $paths
foreach name [concat [lmap bit {0 1 2 3 4} {format "u_core.u_regs.int_status\[%d\]" $bit}] \
    [lmap bit {0 1} {format "u_core.u_regs.reg_rd_word\[%d\]" $bit}]] {
  set pin [get_pins "[[register_of $name] getName]/D"]
  report_checks -scenes slow -path_delay max -to $pin -format end >> $paths
  report_checks -scenes fast -path_delay min -to $pin -format end >> $paths
}
