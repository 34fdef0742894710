# Metal-only ECO settings

# Names of the nets that the change adds begin with this.
set eco_prefix eco_mo

# Liberty's fanout limit, which binds every net the change loads, the tree leaves among them
set fanout_limit 8

# Spare cells, whose dont_touch the DEF does not keep
set spare_pattern spare_*

# Changed nets are routed below Via3, so that Via3 and every layer above keep their masks.
set eco_layers {Metal1 Metal2 Metal3}

# Layers whose masks the change keeps, as sign-off's frozen check compares them
set eco_held_layers {Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1}

# Routes of the changed layout before the stage stops. A tap with router violations is made again
# from the next anchor of its net for each route after the first.
set tap_routes 3

# Track pitches in database units, as the level's route settings make the tracks
set metal_eco_track_x 480
set metal_eco_track_y 420
