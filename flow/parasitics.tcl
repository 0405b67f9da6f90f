# Writes an extraction of the open database as sign-off times it, with the
# capacitance scaled for one corner. Without -for_timing the extraction
# keeps its coupling capacitances for the SPEF, and the timer sees none of
# it until the file is read back. The rules hold one process model, so the
# slow and fast files take 1.12 and 0.88 times its capacitance, as sign-off
# does.
proc write_timing_spef {spef scale} {
  global platform_dir
  extract_parasitics -pairs -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef.nominal
  set text [read [set in [open $spef.nominal]]]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" text]} {
    error "no *C_UNIT 1 PF line in $spef.nominal"
  }

  # PORT NETS
  # Each signal port's net runs from its pin over the bond pad to the pad
  # cell, across the bond pad, whose own metal and vias the extraction
  # does not see. It read these nets at 1.62 pF with 60 ohm of vias in
  # series (run r31), and the views' pad paths came out up to 0.19 ns later
  # than sign-off's, which gives these nets no wire and loads each pad with
  # its pins and the board's load alone. The views keep each port net's
  # connections with no capacitance or resistance, as sign-off reads them.
  # A net left out of the file would get the timer's own estimate instead.
  set port_nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net != "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set port_nets [$net getName] 1
    }
  }
  set ids {}
  set map_start [string first "\n*NAME_MAP\n" $text]
  set map_end [string first "\n*PORTS\n" $text]
  if {$map_start < 0 || $map_end < $map_start} {
    error "no *NAME_MAP before *PORTS in $spef.nominal"
  }
  foreach line [split [string range $text $map_start $map_end] "\n"] {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> id name] && [dict exists $port_nets $name]} {
      dict set ids $id 1
    }
  }
  if {[dict size $ids] != [dict size $port_nets]} {
    error "[dict size $port_nets] port nets, [dict size $ids] of them in the name map"
  }
  set out [open $spef w]
  set at [string first "\n*D_NET " $text]
  puts -nonewline $out [string range $text 0 $at]
  set dropped 0
  while {$at >= 0} {
    set next [string first "\n*D_NET " $text [expr {$at + 1}]]
    set stop [expr {$next < 0 ? [string length $text] - 1 : $next}]
    regexp {^\*D_NET (\S+)} [string range $text [expr {$at + 1}] [expr {$at + 80}]] -> id
    set block [string range $text [expr {$at + 1}] $stop]
    if {[dict exists $ids $id]} {
      set conn [string first "\n*CONN\n" $block]
      set wire [string first "\n*CAP\n" $block]
      if {$wire < 0} {
        set wire [string first "\n*RES\n" $block]
      }
      if {$conn < 0 || $wire < $conn} {
        error "port net $id has no *CONN section before its wire in $spef.nominal"
      }
      puts -nonewline $out "*D_NET $id 0[string range $block $conn $wire]*END\n"
      incr dropped
    } else {
      puts -nonewline $out $block
    }
    set at $next
  }
  close $out
  if {$dropped != [dict size $ids]} {
    error "$dropped of [dict size $ids] port nets found in $spef.nominal"
  }
  puts "port nets without wire in the SPEF: $dropped"
  file delete $spef.nominal
}
