`verilator_config

// The kit cell models are read in place and are not ours to lint.
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
