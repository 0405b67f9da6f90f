# Bad input for the mutant 16 proof: the load may come after a reset with
# no write since, which the set handshake never allows. The proof must fail:
# a reset that falls in the low phase of a write cycle stops the original's
# write but not the mutant's, which wrote on the falling edge.
s|load <= load_in \&\& (written \|\| write) \&\& !write_next;|load <= load_in \&\& !write_next;|
