# Bad input for the solver's handoff proof: the harness takes a burst to be
# under way when the reset ends, so it asks for a write that the solver
# never makes. The proof must fail. (Bad inputs that need a whole solve
# before the first handoff write, such as the last word taken as word 26 in
# solver_handoff_last_word.sed, were undecided after 20 minutes.)
/^      going_on <= 1'b0;$/s/1'b0/1'b1/
