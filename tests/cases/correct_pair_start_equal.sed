# Bad input for the mutant 107 proof on the sequencer: it claims that the
# two ch_start never differ, which the lost reset breaks. The proof must
# fail.
s|if (ch_start\[0\] != ch_start\[1\]) assert (!seen_edge);|assert (ch_start[0] == ch_start[1]);|
