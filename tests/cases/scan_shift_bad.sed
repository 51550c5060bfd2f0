# Chains 5 and 6 swap their scan inputs
s/(scan_in\[5\])/(scan_in_swap)/
s/(scan_in\[6\])/(scan_in[5])/
s/(scan_in_swap)/(scan_in[6])/

# One write-path flop loses its scan input
/ \\u_pc0\.u_wr_path\/phy_tx_addr\[13\]\$_SDFF_PN0_ /,/;$/ s/\.SI([^)]*)/.SI()/
