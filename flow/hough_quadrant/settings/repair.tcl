# Partition repair settings, after the clock tree

# Hold into the banks needs extra margin: their hold times at the slow
# corner approach 0.9 ns on B_DIN and the addresses.
set setup_margin 0.0
set hold_margin 0.1
set hold_buffer_share_max 10.0
