# Bad input for the scan trace: the stitched top with a ring_clk flop moved into core chain 0

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]
source [flow_settings place.tcl]
source [file join [file dirname [info script]] .. scan scan.tcl]
source [file join [file dirname [info script]] .. lib top_scan.tcl]

read_physical_libraries
read_db [flow_stage_path global_place odb]
set block [ord::get_db_block]

# The ring chain's last flop is spliced in front of u_quad0's scan_in[0].
set ring_flop [[net_driver [[$block findBTerm "scan_out\[$core_scan_chains\]"] getNet]] getInst]
while {[string match *buf* [[$ring_flop getMaster] getName]]} {
    set ring_flop [[net_driver [[$ring_flop findITerm A] getNet]] getInst]
}
set partition_in [[$block findInst $first_scan_partition] findITerm "scan_in\[0\]"]
set front_end [$partition_in getNet]
[$ring_flop findITerm SCD] disconnect
[$ring_flop findITerm SCD] connect $front_end
$partition_in disconnect
$partition_in connect [[$ring_flop findITerm Q] getNet]

trace_top_scan_chains $core_scan_chains $first_scan_partition $last_scan_partition
