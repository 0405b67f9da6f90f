-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
../../../rtl/rsd_sync.sv
../../../rtl/rsd_test_mux.sv
../../../rtl/rsd_spi.sv
../../../rtl/rsd_regs.sv
tb_rsd_spi.sv
