# Partition repair settings, after the clock tree

# The constraints already hold 50 ps of hold uncertainty, so the margin only
# covers the step from placement estimates to extracted wires.
set setup_margin 0.0
set hold_margin 0.05
set hold_buffer_share_max 10.0

# Downsizing on positive slack after setup repair. The partition keeps no
# setup margin of its own: its ports' budgets already leave the top 60% of
# the period for the channel wires.
set recover_power_percent 100
