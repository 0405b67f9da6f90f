# expect: spare_regs_status_03_inv_1 (sg13g2_inv_1) is missing
# A planned spare inverter is dropped from the components.
/^ *- spare_regs_status_03_inv_1 sg13g2_inv_1 /d
