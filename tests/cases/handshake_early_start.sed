# Bad input for the handshake proof: a burst may start while set_free is
# low, which the solver never does. The proof must fail.
s|ho_valid <= set_free \&\& start_in \&\& !ho_last;|ho_valid <= start_in \&\& !ho_last;|
