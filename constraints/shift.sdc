# CLOCKS
# In shift mode core_clk clocks every register, through rsd_clock_mux on the
# rx_clk and spi_sclk roots, and leaves on tx_clk in place of rx_clk.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_generated_clock -name tx_clk -source [get_ports core_clk] -divide_by 1 [get_ports tx_clk]

# rx_clk and spi_sclk may keep running, but the clock muxes stop them at the
# roots.
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# TEST CONTROLS
# Shift mode: test_mode selects core_clk at both clock muxes and the scan
# outputs at tx_data[7:0], and scan_en selects the scan inputs of the flops.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# SCAN FLOP DATA INPUTS
# With scan_en high every scan flop takes SCD, so no D pin is read in this
# mode. The library gives the D pin's setup and hold checks no condition on
# SCE, so the case analysis above cannot remove them, and the layout would
# repair hold on values that no flop captures (among them the register read
# bus into the SPI shift register and the FIFO entries into the transmit
# columns). The cut lies inside core_clk; its check is the shift bench
# (tests/scan/tb_scan_shift.sv), which shifts every chain of the routed
# netlist end to end with scan_en high and compares every bit.
set_false_path -to [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*" *] -filter "name == D"]

source [file join [file dirname [info script]] common.sdc]

# SCAN PORTS
# rx_data[7:0] carry scan_in and tx_data[7:0] scan_out. The tester drives
# and strobes every port against core_clk at 40% of the shift period.
set tester_budget [expr {0.4 * 40.0}]
set tester_inputs [get_ports {rx_data[*] rx_valid rx_sog spi_mosi}]
set tester_outputs [get_ports {tx_data[*] tx_valid tx_sog tx_uncorrectable spi_miso irq}]
set_input_delay -clock core_clk -max $tester_budget $tester_inputs
set_input_delay -clock core_clk -min 0.0 $tester_inputs
set_output_delay -clock core_clk -max $tester_budget $tester_outputs
set_output_delay -clock core_clk -min 0.0 $tester_outputs
