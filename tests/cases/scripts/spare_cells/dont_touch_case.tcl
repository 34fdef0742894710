# Databases of the small spare layout: every spare and tie net with dont_touch, and a copy with one spare without it

foreach name {TECH_LEF SC_LEF MACRO_LEFS SMALL_DEF CASE_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "dont_touch_case: $name is not set"
    }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(SMALL_DEF)
set block [ord::get_db_block]

set spares [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]
foreach name $spares {
    set inst [$block findInst $name]
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
write_db [file join $::env(CASE_DIR) small.odb]

set cleared [lindex $spares 0]
[$block findInst $cleared] setDoNotTouch 0
write_db [file join $::env(CASE_DIR) small_touchable.odb]
puts "dont_touch_case: [llength $spares] spares, $cleared without dont_touch in small_touchable.odb"
