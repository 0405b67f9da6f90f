../../../rtl/rsd_sync.sv
../../../rtl/rsd_spi.sv
../../../rtl/rsd_regs.sv
tb_rsd_spi.sv
