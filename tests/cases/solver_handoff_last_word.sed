# Bad input for the solver's handoff proof: it claims that the last word is
# word 26. The proof must fail.
s|assert (ho_valid \&\& (ho_index == 5'd27))|assert (ho_valid \&\& (ho_index == 5'd26))|
