# Bad input for the mutant 107 proof on the sequencer: ch_ready comes high
# out of the reset, which rsd_chien's register never does. The original's
# ch_start can then rise on the first edge after the reset, and the proof
# must fail.
s|^      ch_ready <= 1'b0;$|      ch_ready <= 1'b1;|
