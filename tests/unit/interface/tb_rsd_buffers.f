-F sram_models.f
../../../rtl/rsd_sram_256x32.sv
../../../rtl/rsd_buffers.sv
tb_rsd_buffers.sv
