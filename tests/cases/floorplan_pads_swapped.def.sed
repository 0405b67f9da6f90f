# expect: west pads run
# The nets of rx_data[0] and rx_data[1] change pads.
s/( u_pad_rx_data_0\.u_pad pad )/( SWAP pad )/
s/( u_pad_rx_data_1\.u_pad pad )/( u_pad_rx_data_0.u_pad pad )/
s/( SWAP pad )/( u_pad_rx_data_1.u_pad pad )/
