# expect: scan chains are unbalanced
# Chain 7 loses every flop from position 1000 on.
/^7	1[0-9][0-9][0-9]	/d
