# Bad input for the mutant 16 proof: the load may come in a cycle with a
# write, which the set handshake never allows. The proof must fail.
s|load <= load_in \&\& (written \|\| write) \&\& !write_next;|load <= load_in \&\& (written \|\| write);|
