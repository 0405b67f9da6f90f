# expect: spare_drain_17_xor2_1/X drives net
# A free spare's output is joined to its own tie net, as a stray
# connection would join it to a design net.
s/( spare_drain_17_xor2_1 A )/( spare_drain_17_xor2_1 A ) ( spare_drain_17_xor2_1 X )/
