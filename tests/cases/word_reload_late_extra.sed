# Bad input for the word proof of mutant 107: the second copy may load
# again after the original's first load, which the sequencer never allows.
# The proof must fail.
s|assign load_copy\[1\] = seen_edge ? load : extra_load;|assign load_copy[1] = load \|\| extra_load;|
