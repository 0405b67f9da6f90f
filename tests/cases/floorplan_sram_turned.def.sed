# expect: is N, expected FS
# The first buffer's SRAM B is turned to face down like its A.
/u_buf\\\[0\\\]\.u_sram_b\.u_macro RM_IHPSG13/s/ FS ;/ N ;/
