# Top routing settings

set antenna_cell sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Global routing keeps 30% of the vertical layers' tracks for the detailed router. Metal3 and Metal5 keep
# their full count, because they are the horizontal channel's only layers and its nets need nearly all of
# their tracks at the channel's mouth.
set adjusted_layers {Metal2 Metal4}
set layer_adjustment 0.3

set hold_margin 0.05
