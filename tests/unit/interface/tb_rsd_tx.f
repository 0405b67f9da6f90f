-F rtl.f
-F cell_models.f
../../../rtl/rsd_test_mux.sv
../../../rtl/rsd_rx.sv
../../../rtl/rsd_tx.sv
tb_rsd_tx.sv
