# expect: pad list: lead 14 (west 14) holds u_pad_rx_data_7.u_pad
# The scan_en and rx_data[7] pads, both sg13g2_IOPadIn, change places.
/^ *- u_pad_scan_en\.u_pad sg13g2_IOPadIn /s/u_pad_scan_en\.u_pad/SWAP/
/^ *- u_pad_rx_data_7\.u_pad sg13g2_IOPadIn /s/u_pad_rx_data_7\.u_pad/u_pad_scan_en.u_pad/
/^ *- SWAP sg13g2_IOPadIn /s/SWAP/u_pad_rx_data_7.u_pad/
