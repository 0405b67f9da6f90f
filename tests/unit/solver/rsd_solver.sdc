create_clock -name core_clk -period 7.299 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Every input comes from a register of a neighbouring unit, and every output
# is a register read by one.
set_input_delay 1.0 -clock core_clk [delete_from_list [all_inputs] [get_ports {clk reset_n}]]
set_output_delay 1.0 -clock core_clk [all_outputs]
set_load 0.01 [all_outputs]
