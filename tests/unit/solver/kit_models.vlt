`verilator_config

// The kit's cell models are read in place for the clock gates; their
// findings are not the solver's.
lint_off -file "*/sg13g2_stdcell.v"
lint_off -file "*/sg13g2_udp.v"
