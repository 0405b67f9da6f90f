-F rtl.f
../../../rtl/rsd_rx.sv
tb_rsd_rx.sv
