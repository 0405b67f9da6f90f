-F sram_models.f
-F cell_models.f
../../../rtl/rsd_sync.sv
../../../rtl/rsd_sram_256x32.sv
../../../rtl/rsd_clock_gate.sv
../../../rtl/rsd_clock_mux.sv
../../../rtl/rsd_pad_in.sv
../../../rtl/rsd_pad_out.sv
tb_rsd_wrappers.sv
