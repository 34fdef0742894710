# Partition placement settings

# 0.66 gave the shortest wire at global routing on the first netlist (1.91 m against 1.96 m at 0.62),
# but with the high-effort, clock-gated netlist it overflowed at the corridor's north end.
set place_density 0.62

# Ties shared by up to eight nearby pins
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_max_fanout 8
set tie_max_distance 60

# Output ports get buffers of their own. Release 1.0's outputs had them only as repair's leftovers,
# which the 2.0 netlist did not leave on pk_data.
set buffer_outputs 1
