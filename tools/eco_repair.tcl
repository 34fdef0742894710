# Repair hook of the functional ECO stage, with laypnr's own options of repair_timing
#
# -hold_missed_only keeps the hold repair to ends under the margin. Without it, laypnr also pads
# ends that meet the margin narrowly (RSZ-9495), which on the release layouts put thousands of
# buffers on ends that the change never reached. -skip_cell_moves leaves every placed cell where
# it stands; new buffers are legalized afterwards with the other cells locked.

proc repair_changed_ends {setup_margin hold_margin} {
    repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves
}
