# expect: NOT-EQUIVALENT
# The first scan flop's select is tied high, so it takes its scan input in the functional mode.
0,/\.SCE([^)]*)/s//.SCE(1'b1)/
