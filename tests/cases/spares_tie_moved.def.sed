# expect: spare_regs_read_05_inv_1/A is on net spare_drain_tie_net_0
# One spare's input leaves its own cluster's tie net for the tie net of a
# cluster elsewhere in the core.
s/ ( spare_regs_read_05_inv_1 A )//
s/^\( *- spare_drain_tie_net_0 ( spare_drain_tie_0 L_LO )\)/\1 ( spare_regs_read_05_inv_1 A )/
