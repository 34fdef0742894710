# Top hand-off: final DEF, netlist and database, then timing on extracted parasitics at both corners

source [file join [file dirname [info script]] .. lib flow.tcl]
source [file join [file dirname [info script]] .. lib top_corners.tcl]
source [flow_settings design.tcl]
source [flow_settings clock.tcl]
source [flow_settings final.tcl]

set ::clock_tree_built 1
load_stage_corners eco

# The DEF and netlist are written ahead of extraction, which drops the router's patches.
set final [file join [flow_env FLOW_BUILD] final]
file mkdir $final
write_def [file join $final $design.def]
write_verilog [file join $final $design.v]
write_db [file join $final $design.odb]
write_db [flow_stage_path final odb]

# Timing on extracted wires
read_extracted_parasitics $extraction_rules $final $design $capacitance_scale
report_stage final
report_corners final
report_core_insertion final $partition_master $clock_gate_pattern $insertion_target $skew_target
report_clock_skew > [flow_report_path final.skew.rpt]
check_antennas -report_file [flow_report_path final.antenna.rpt]
check_stage_constraints final
