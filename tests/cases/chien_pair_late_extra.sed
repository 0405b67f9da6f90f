# Bad input for the search proof of mutant 107: the mutant's ch_start may
# rise at any time, which the sequencer never allows. The proof must fail.
s|assign start_copy\[1\] = seen_edge ? ch_start : extra_start;|assign start_copy[1] = ch_start \|\| extra_start;|
