# Bad input for the floorplan rules: the placed top with one store turned R90

source [file join [file dirname [info script]] .. lib flow.tcl]
source [flow_settings design.tcl]

read_physical_libraries
read_db [flow_stage_path place odb]
set store [lindex [macro_instances u_store0*] 0]
$store setPlacementStatus PLACED
$store setOrient R90
$store setPlacementStatus FIRM
write_db [file join [flow_env FLOW_BUILD] bad place.odb]
