# CLOCKS
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]

# tx_clk is rx_clk forwarded to the formatter, so the tx outputs count from
# the tx_clk pin. The layout delays each output against it, by about 3.5 ns
# at the slow corner, to centre the data between its edges.
create_generated_clock -name tx_clk -source [get_ports rx_clk] -divide_by 1 [get_ports tx_clk]

# TEST CONTROLS
# Functional mode: both test inputs are low, rsd_clock_mux passes rx_clk and
# spi_sclk, and the scan flops take their functional inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]

# RECEIVE PORT
set rx_inputs [get_ports {rx_data[*] rx_valid rx_sog}]
set_input_delay -clock rx_clk -max 4.5 $rx_inputs
set_input_delay -clock rx_clk -min 1.0 $rx_inputs

# rx_data[7:0] also carry scan_in, so each reaches the D pin of its chain's
# head, a falling-edge flop that the layout adds and whose output reaches
# only the scan input (SCD) of the chain's first scan flop. With scan_en at
# 0 no scan flop reads SCD, so in functional mode the head flops' values are
# never used. The equivalence proof of the stitched netlist holds scan_en at
# 0 and finds it equal to the RTL, which has no head flops. Those inputs
# reach no other falling-edge register of rx_clk, so the cut below holds
# exactly these eight paths.
set_false_path -from [get_ports {rx_data[0] rx_data[1] rx_data[2] rx_data[3] rx_data[4] rx_data[5] rx_data[6] rx_data[7]}] \
  -fall_to [get_clocks rx_clk]

# TRANSMIT PORT
# The tx pad registers launch on the rising edge of rx_clk that tx_clk
# forwards, so the rx_clk duty cycle does not enter the window.
set tx_outputs [get_ports {tx_data[*] tx_valid tx_sog tx_uncorrectable}]
set_output_delay -clock tx_clk -max 5.0 $tx_outputs
set_output_delay -clock tx_clk -min -1.0 $tx_outputs

# The head flops' falling-edge launch into the first scan flops' SCD pins
# is a half-cycle path. rx_clk may run at a duty cycle of 45% to 55%, which
# moves that edge by 0.5 ns either way, so these paths carry 0.5 ns more
# uncertainty on both checks.
set_clock_uncertainty -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk] -setup 0.75
set_clock_uncertainty -fall_from [get_clocks rx_clk] -rise_to [get_clocks rx_clk] -hold 0.55

# SPI PORT
# spi_miso is launched on the rising edge at which the host samples the
# previous bit, so it has a whole spi_sclk period to the next one.
set_input_delay -clock spi_sclk -max 20.0 [get_ports spi_mosi]
set_input_delay -clock spi_sclk -min 0.0 [get_ports spi_mosi]
set_output_delay -clock spi_sclk -max 20.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]

# spi_cs_n may change 0 to 20 ns after a rising spi_sclk edge. Its fall
# releases the frame registers' reset, so removal is timed there, and its
# rise clears the frame registers right after the edge that completes a
# write or a read request, so hold is timed at the holding registers through
# that clear. Only the early bound is given: recovery is held by the 7.299 ns
# bound from the pin (common.sdc and the crossings below), which is tighter
# than the 30 ns that a late bound of 20 ns would leave, and a late arrival
# against spi_sclk would add its 20 ns to the bounded paths into core_clk.
set_input_delay -clock spi_sclk -min 0.0 -add_delay [get_ports spi_cs_n]

# INTERRUPT
# irq is a level that the host reads without a clock of ours, so it is only
# bounded to one core_clk period from its register. The zero output delay
# marks the pin where the bound ends.
set_output_delay -clock core_clk 0.0 [get_ports irq]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_ports irq]

# CROSSINGS
# core_clk, rx_clk and spi_sclk are asynchronous. Every path between them
# ends on a two-stage synchronizer, a Gray pointer, or data held stable by a
# synchronized handshake (the FIFO entries, the SPI holding registers and the
# held read word). Each is bounded to one core_clk period, and its hold check
# is cut because the launching and capturing edges have no fixed relation.
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_max_delay 7.299 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]
