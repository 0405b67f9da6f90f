# expect: spare_grid_0_0_09_nand2_1 is PLACED, not fixed
# One spare is left placed, not fixed, so that a later legalization is
# free to move it away from its cluster.
s/^\( *- spare_grid_0_0_09_nand2_1 sg13g2_nand2_1 .*+ \)FIXED /\1PLACED /
