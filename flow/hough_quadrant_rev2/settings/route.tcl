# Partition routing settings

# Global routing keeps part of each layer's tracks for the detailed router.
# Metal2 carries most pin access and gets the largest cut. Against release
# 1.0's 0.65, 0.5 and 0.15 these give global routing room at the corridor's
# north end beside the east inner bank, where one edge overflowed by a track;
# detailed routing still ends clean. In release 2.1 the banks keep their
# own leaf taps (see the clock settings), and the hold buffers before the
# east inner bank's first pins took that edge one track over a cut of 0.4
# again, with free tracks left, so Metal3 keeps 0.35.
set layer_adjustments {
    Metal2 0.6
    Metal3 0.35
    Metal4 0.1
    Metal5 0.15
}

set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30

# Plain fill only, because the kit's decap cells break M1.b beside some cells.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
