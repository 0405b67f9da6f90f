set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# SRAMS OF EACH BUFFER
# The two SRAMs under u_buf[k] sort by name, A first.
array unset buffer_srams
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $sram_master} {
    continue
  }
  if {![regexp {^(.*u_buf\\?\[(\d+)\\?\]\.)} [$inst getName] -> prefix index]} {
    error "SRAM [$inst getName] lies in no u_buf\[k\]"
  }
  lappend buffer_srams($index) [$inst getName]
  set buffer_prefix($index) $prefix
}
set buffers [lsort -integer [array names buffer_srams]]
if {[llength $buffers] != 3} {
  error "found [llength $buffers] buffers of SRAMs, expected 3"
}
foreach k $buffers {
  set buffer_srams($k) [lsort -dictionary $buffer_srams($k)]
  if {[llength $buffer_srams($k)] != 2} {
    error "buffer $k holds [llength $buffer_srams($k)] SRAMs, expected 2"
  }
}

# COLUMN
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set column_height [expr {6 * $sram_height + 3 * $buffer_channel + 2 * $buffer_gap}]
set column_x [expr {($core_llx + $core_urx) / 2.0 + [lindex $column_offset 0] - $sram_width / 2.0}]
set column_top [expr {($core_lly + $core_ury) / 2.0 + [lindex $column_offset 1] + $column_height / 2.0}]
set column_x [expr {$core_llx + round(($column_x - $core_llx) / $site_width) * $site_width}]

proc snap_row {y} {
  global core_lly row_height
  return [expr {$core_lly + round(($y - $core_lly) / $row_height) * $row_height}]
}

set top $column_top
foreach k $buffers {
  lassign $buffer_srams($k) sram_a sram_b
  set a_y [snap_row [expr {$top - $sram_height}]]
  set b_y [snap_row [expr {$a_y - $buffer_channel - $sram_height}]]
  place_macro -macro_name $sram_a -location [list $column_x $a_y] -orientation R0 -exact
  place_macro -macro_name $sram_b -location [list $column_x $b_y] -orientation MX -exact
  set channel_box($k) [list $column_x [expr {$b_y + $sram_height}] [expr {$column_x + $sram_width}] $a_y]
  set top [expr {$b_y - $buffer_gap}]
  foreach name [list $sram_a $sram_b] {
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# HALOS AND GAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach k [lrange $buffers 0 end-1] {
  set lower_top [expr {[lindex $channel_box([expr {$k + 1}]) 3] + $sram_height}]
  set upper_bottom [expr {[lindex $channel_box($k) 1] - $sram_height}]
  create_blockage -region [list [expr {$column_x - $macro_halo}] $lower_top \
    [expr {$column_x + $sram_width + $macro_halo}] $upper_bottom]
}

# CHANNEL FENCES
# Each buffer's own registers, and the cells that only its SRAMs' pins reach,
# are fenced into its channel. Nets of wide fanout (the clock, ties) do not
# count as reaching a cell. The fence keeps all other logic out, so the
# channel mouths stay free for the SRAM pins' routes.
array unset touched
foreach k $buffers {
  foreach name $buffer_srams($k) {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] > $channel_net_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getType] == "CORE"} {
          lappend touched([$inst getName]) $k
        }
      }
    }
  }
}

array unset channel_members
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "CORE"} {
    continue
  }
  set name [$inst getName]
  foreach k $buffers {
    if {[string equal -length [string length $buffer_prefix($k)] $buffer_prefix($k) $name]} {
      lappend channel_members($k) $inst
    }
  }
}
foreach name [array names touched] {
  set reached [lsort -unique $touched($name)]
  set inst [$block findInst $name]
  if {[llength $reached] == 1 && [lsearch -exact $channel_members($reached) $inst] < 0} {
    lappend channel_members($reached) $inst
  }
}

if {$channel_fence} {
  foreach k $buffers {
    lassign $channel_box($k) x0 y0 x1 y1
    set y0 [expr {$y0 + $macro_halo}]
    set y1 [expr {$y1 - $macro_halo}]
    set region [odb::dbRegion_create $block channel_$k]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region channel_$k]
    set area 0.0
    set members $channel_members($k)
    foreach inst $members {
      $group addInst $inst
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
    set fill [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
    puts [format "channel %d: %d cells, %.0f um2, %.1f%% of the fence" $k [llength $members] $area $fill]
    if {$fill > 70.0} {
      error "channel $k fence is too full"
    }
  }
}
