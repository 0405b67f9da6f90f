# Mutant 107 of sign-off's draw, written out for the project's own proof:
# u_correct.ch_start loses its reset and loads start_drain on every edge.
/^      ch_start <= 1'b0;$/d
/^      ch_start <= start_drain;$/d
/^  \/\/ IN-FLIGHT COUNT$/i\  always_ff @(posedge clk) begin\n    ch_start <= start_drain;\n  end\n
