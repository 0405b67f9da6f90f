# Bad input for the mutant 107 proof on the sequencer: it claims that the
# original's column count stays at zero. The proof must fail, which shows
# that the harness's references into the two sequencers reach their
# registers.
s|assert (u_gold.step_count == u_mutant.step_count);|assert (u_gold.step_count == 8'd0);|
