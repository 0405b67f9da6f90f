# expect: no cell sg13g2_IOPadOut16mB
# The output pad misnamed, as scripts/tx_window.tcl reads it through
# TX_WINDOW_CASE.
set cell(pad_out) sg13g2_IOPadOut16mB
