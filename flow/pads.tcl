# PAD SUPPLIES
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# PAD ROWS
set pad_offset [expr {$seal_ring_offset + $bondpad_size}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $pad_offset

# PAD INSTANCES BY PORT OR SUPPLY
proc pad_for_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm == "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no pad cell on port $port"
}

proc supply_pads {master side} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master && [string match "*_${side}_*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# PLACEMENT ALONG EACH SIDE
# Pads are spread with equal whole-micron gaps, so every supply pad has an
# I/O filler on both sides.
set side_length(north) [expr {$die_width - 2 * ($pad_offset + $pad_depth)}]
set side_length(south) $side_length(north)
set side_length(west) [expr {$die_height - 2 * ($pad_offset + $pad_depth)}]
set side_length(east) $side_length(west)
set row_name(north) IO_NORTH
set row_name(south) IO_SOUTH
set row_name(west) IO_WEST
set row_name(east) IO_EAST

foreach side {north south west east} {
  set count [llength $pad_order($side)]
  set gap [expr {floor(($side_length($side) - $count * $pad_width) / ($count + 1))}]
  if {$gap < 1} {
    error "$side side holds $count pads in $side_length($side) um, without fillers between them"
  }
  set start [expr {$pad_offset + $pad_depth + ($side_length($side) - $count * $pad_width - ($count - 1) * $gap) / 2.0}]
  set start [expr {floor($start)}]
  array unset used
  set index 0
  foreach token $pad_order($side) {
    if {[info exists supply_pad_master($token)]} {
      set candidates [supply_pads $supply_pad_master($token) $side]
      set taken [expr {[info exists used($token)] ? $used($token) : 0}]
      if {$taken >= [llength $candidates]} {
        error "$side side wants more $token pads than the netlist has"
      }
      set name [lindex $candidates $taken]
      set used($token) [expr {$taken + 1}]
    } else {
      set name [[pad_for_port $token] getName]
    }
    if {$side == "north" || $side == "south"} {
      set location [expr {$start + $index * ($pad_width + $gap)}]
    } else {
      set location [expr {$die_height - $start - $pad_width - $index * ($pad_width + $gap)}]
    }
    place_pad -row $row_name($side) -location $location $name
    incr index
  }
}

place_corners $pad_corner
foreach side {north south west east} {
  place_io_fill -row $row_name($side) {*}$pad_fillers
}
connect_by_abutment
set bonded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond $bondpad_master -offset $bondpad_offset $bonded
remove_io_rows
global_connect

# SIGNAL PORT PINS
# place_bondpad puts each port's pin on the bond pad's TopMetal2. The bond
# pad carries metal from Metal2 to TopMetal2, so a signal port's pin is drawn
# on Metal5 over the same square, to keep every signal net at Metal5 and
# below; supply ports stay on TopMetal2.
set port_layer [[ord::get_db_tech] findLayer $signal_port_layer]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      odb::dbBox_create $moved $port_layer {*}$shape
    }
    $moved setPlacementStatus $status
  }
}
