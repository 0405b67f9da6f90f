# expect: unconstrained endpoints
# Clocks alone, with no port delays, leave the outputs and the input paths
# untimed.
create_clock -name core_clk -period 7.299 [get_ports core_clk]
create_clock -name rx_clk -period 10.0 [get_ports rx_clk]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
