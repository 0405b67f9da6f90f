# Mutant 16 of sign-off's draw, written out for the project's own proof: the
# word's idle-copy write gate takes an inverted clock. Sign-off's mutant
# does this to the word of Lambda_6 (u_chien.g_low[5].u_word) alone; the
# proof takes one such word, built as that one is (STILL = 1).
s|^    \.clk         (clk),$|    .clk         (~clk),|
