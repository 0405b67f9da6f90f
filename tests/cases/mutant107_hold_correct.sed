# Mutant 107, second reading: u_correct.ch_start loses its reset and holds
# its value while reset_n is low.
/^      ch_start <= 1'b0;$/d
