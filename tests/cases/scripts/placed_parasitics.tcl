# Stand-in for a level's sign-off layout: its placed netlist and parasitics estimated from placement

foreach name {TECH_LEF SC_LEF MACRO_LEFS LIB_SLOW PLATFORM_DIR STAND_IN_ODB STAND_IN_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "placed_parasitics: $name is not set"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach liberty $::env(LIB_SLOW) {
    read_liberty $liberty
}
read_db $::env(STAND_IN_ODB)
source [file join $::env(PLATFORM_DIR) setRC.tcl]

# One estimate serves both corners, so min and max RC are the same here.
file mkdir [file join $::env(STAND_IN_DIR) layout] [file join $::env(STAND_IN_DIR) parasitics]
estimate_parasitics -placement -spef_file [file join $::env(STAND_IN_DIR) parasitics slow.spef]
file copy -force [file join $::env(STAND_IN_DIR) parasitics slow.spef] [file join $::env(STAND_IN_DIR) parasitics fast.spef]
write_verilog [file join $::env(STAND_IN_DIR) layout final.v]
write_def [file join $::env(STAND_IN_DIR) layout final.def]
