-F rtl.f
tb_rsd_async_fifo.sv
