# Top timing ECO settings

# The ECO runs only where extracted timing at some corner falls below these.
set eco_setup_margin 0.0
set eco_hold_margin 0.02
