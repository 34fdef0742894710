# Partition hand-off: final database, DEF and netlist, extracted parasitics, timing at both corners

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings final.tcl]

set ::clock_tree_built 1
load_stage eco {slow fast}

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
set final [file join [flow_env FLOW_BUILD] final]
file mkdir $final
write_db [file join $final $design.odb]
write_def [file join $final $design.def]
write_verilog [file join $final $design.v]

# Parasitics, one file a corner
read_extracted_parasitics $extraction_rules $final $design $capacitance_scale

report_clock_sinks final core_clk slow $insertion_target $skew_target $clock_gate_pattern
report_clock_skew > [flow_report_path final.skew.rpt]
report_stage final
report_corner_slacks final
check_stage_constraints final
check_antennas -report_file [flow_report_path final.antenna.rpt]

# The stage's own files are copies of the hand-off, written last so that
# make sees them only when every check above passed.
# A copy keeps its source's time cut to whole seconds, which can fall before
# the stage's input stamp, so that make would run the stage again and leave
# the GDS older than its database. The copies get the current time.
foreach suffix {v def odb} {
    file copy -force [file join $final $design.$suffix] [flow_stage_path final $suffix]
    file mtime [flow_stage_path final $suffix] [clock seconds]
}
