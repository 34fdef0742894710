# Partition clock tree settings

# Liberty's fanout limit of 8 binds the clock nets too, so no cluster
# holds more than eight sinks.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_buffer sg13g2_buf_8
set tree_cluster_size 8
set tree_cluster_diameter 150
set clock_gate_pattern *slgcp*

# Targets at the slow corner over every register and bank clock pin
set insertion_target 1.5
set skew_target 0.5

# Banks on early taps
# Each bank's clock buffer hangs from a net at least this much earlier at the slow corner, which takes
# most of the banks' hold time off their inputs.
set bank_clock_pattern {u_bank*u_macro}
set bank_clock_pins {A_CLK B_CLK}
set bank_clock_advance 0.35
# No bank is tapped more than this much before the latest register clock pin. In release 2.1's first
# tree one bank, whose leaf was early already, climbed past full nets to a level-3 net and took the
# partition's own skew to 0.78 ns, over the block's flat budget of 0.7 ns.
set bank_clock_skew_max 0.5
