# expect: matches nothing
# The functional constraints with one port name misspelt.
source [file join [pwd] constraints func.sdc]
set_false_path -hold -from [get_ports rx_dat[0]]
