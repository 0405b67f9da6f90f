# spi_sclk hold uncertainty of 2 ns, for the frame clear check's bad input.
set_clock_uncertainty -hold 2.0 [get_clocks spi_sclk]
