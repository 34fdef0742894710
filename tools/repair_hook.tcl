# Repair hook of the second base revision, with laypnr's own options of repair_timing
#
# -hold_missed_only repairs only the ends under the margin. Without it laypnr also pads ends that meet
# the margin narrowly (RSZ-9495), which the released layouts paid for in hold buffers.

proc repair_hold_ends {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
