# Bad input for the second part of the search proof of mutant 107: it
# claims that the search never steps a column (step_delay[0] stays low),
# which it does on the edge after a ch_step. The proof must fail, which
# shows that the lemmas taken as assumptions leave the search's work
# reachable.
s|    assert (ch_err\[0\] == ch_err\[1\]);|    assert (!g_copy[0].u_chien.step_delay[0]);|
