-F rtl.f
../../../rtl/rsd_rx.sv
../../../rtl/rsd_tx.sv
tb_rsd_tx.sv
