set top $::env(DESIGN_TOP)
set out $::env(SYNTH_OUT)

set_thread_count $::env(THREADS)

# LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN RULES
# Registers are kept by name so that the layout's scan and equivalence steps
# find every register of the RTL, constant and duplicate ones included.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}[split [string trim $::env(SYNTH_RTL)]]
link_design $top
read_sdc -read_dir [file dirname $::env(SYNTH_SDC)] $::env(SYNTH_SDC)

synthesize -stages $out/stages

# RESULTS
write_netlist -flat $out/$top.v
write_register_record -flat $out/registers.tsv
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
