# Partition clock tree settings

# Liberty's fanout limit of 8 binds the clock nets too, so no cluster
# holds more than eight sinks.
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set root_buffer sg13g2_buf_8
set tree_cluster_size 8
set tree_cluster_diameter 100
set clock_gate_pattern *slgcp*

# Targets at the slow corner over every register and bank clock pin
set insertion_target 1.5
set skew_target 0.3
