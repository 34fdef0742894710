# Metal-only ECO settings

# Names of the nets that the change adds begin with this.
set eco_prefix eco_mo

# Liberty's fanout limit, which binds every net the change loads, the tree leaves among them
set fanout_limit 8
