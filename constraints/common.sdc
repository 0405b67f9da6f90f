# UNITS
# The libraries count in ns and pF, so the loads below are in pF.
set_units -time ns -capacitance pF

# DESIGN RULES
# The transition limits are the libraries' own. The board-facing nets carry
# 8 pF, which no pad drives within a tighter design-wide limit.
set_max_fanout 8 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# BOARD
# The board's edges of 0.2 to 0.8 ns are times from 10% to 90% at the pads,
# which is how the pad library measures its slews. The timer reads the
# values below in the core library's thresholds, 20% to 80%, and converts
# them at the pad pins, so each is three quarters of the board's figure.
# The board's 0.8 ns given here unconverted would reach the pads as 1.07 ns,
# slower than the board's edge. Every pin, the pads' among them, is held to
# the libraries' transition limits.
set_load 8.0 [all_outputs]
set_input_transition -max 0.6 [all_inputs]
set_input_transition -min 0.15 [all_inputs]

# ASYNCHRONOUS INPUTS
# The zero input delays against core_clk only mark the pins where the bounds
# start, so that every endpoint of these inputs counts as constrained.
set_input_delay -clock core_clk 0.0 [get_ports {rst_n spi_cs_n}]

# rst_n asserts asynchronously and is released through one synchronizer per
# clock domain, so removal is cut and the bound holds the assertion to one
# core_clk period at every register it reaches.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# spi_cs_n is asynchronous to core_clk. It reaches the core through the
# synchronizer that arms the frame logic, bounded from the pin like rst_n.
# In functional mode it is also timed against spi_sclk (func.sdc), so only
# the core_clk endpoints lose their hold check here.
set_max_delay 7.299 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks core_clk]
