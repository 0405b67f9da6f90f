../../../rtl/rsd_sync.sv
../../../rtl/rsd_async_fifo.sv
