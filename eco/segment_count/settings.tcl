# Segment-count ECO settings

# Names of new cells and nets begin with this.
set eco_prefix eco_sc

# A net of the released layout that would pass the fanout limit with the change's loads drives them
# through buffers of this kind.
set fanout_buffer sg13g2_buf_2

# Placement seeds: rounds of the mean position, and the widest net that pulls a new cell
set seed_rounds 20
set seed_max_pins 24

# Timing after the first route. Only ends that miss these margins are repaired, and hold repair pads
# no end that meets its margin, so nothing of the released layout is touched beyond what the change
# needs. The repair step itself is the router's hook (ECO_REPAIR_HOOK).
set eco_setup_margin 0.0
set eco_hold_margin 0.03

# Hold ends down to this slack are listed with their worst path, repaired or not.
set hold_listed_margin 0.1
