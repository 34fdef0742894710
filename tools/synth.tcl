# Synthesis of one level with gatesyn, driven by tools.mk through the environment

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $default
}

# Optional settings
# SYNTH_SETTINGS holds words NAME=VALUE. The first value of each name is the
# one that the released levels were built with, and it adds no command.
set setting_values {
    registers {keep merge}
    mapping {timing area}
    effort {medium high}
    clock_gating {off on}
}
set chosen [dict create]
dict for {name values} $setting_values {
    dict set chosen $name [lindex $values 0]
}
set given {}
set words [expr {[info exists ::env(SYNTH_SETTINGS)] ? $::env(SYNTH_SETTINGS) : ""}]
foreach word [regexp -all -inline {\S+} $words] {
    if {![regexp {^([a-z_]+)=(.+)$} $word -> name value]} {
        error "synth.tcl: setting '$word' is not NAME=VALUE"
    }
    if {![dict exists $setting_values $name]} {
        error "synth.tcl: unknown setting '$name' (known: [dict keys $setting_values])"
    }
    if {$value ni [dict get $setting_values $name]} {
        error "synth.tcl: setting $name takes [join [dict get $setting_values $name] |], not '$value'"
    }
    if {$name in $given} {
        error "synth.tcl: setting $name is given twice"
    }
    lappend given $name
    dict set chosen $name $value
}
if {[llength $given] > 0} {
    puts "synth.tcl: settings [join [lmap {name value} $chosen {string cat $name = $value}]]"
}

set top [setting SYNTH_TOP]
set output [setting SYNTH_OUTPUT]
set report_dir [file dirname $output]

# Libraries
# The standard cells come first because the first Liberty sets the units.
foreach liberty [setting SYNTH_LIBERTY] {
    read_liberty $liberty
}
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEF none] {
    if {$lef ne "none"} {
        read_lef -library $lef
    }
}

set dont_use_file [setting SYNTH_DONT_USE]
set handle [open $dont_use_file r]
set dont_use [lsearch -all -inline -not [split [string trim [read $handle]] \n] ""]
close $handle
if {[llength $dont_use] == 0} {
    error "synth.tcl: $dont_use_file lists no cell"
}
set_dont_use $dont_use

set_thread_count [setting SYNTH_THREADS 1]

# Sources
set rtl_options [list -top $top]
foreach box [setting SYNTH_BLACKBOX none] {
    if {$box ne "none"} {
        lappend rtl_options -blackbox $box
    }
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]

# Registers
# Under keep every register stays as written, so that the sign-off register
# check and the equivalence proof pair every flop with the RTL. Under merge
# registers that are constant or equal to another one go, and the rest keep
# their names. Either way a flop stores its RTL value, never the complement.
set_design_rules -same_polarity
set_register_policy keep
if {[dict get $chosen registers] eq "keep"} {
    set_keep_registers
}
set_reset_inputs [setting SYNTH_RESETS]

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay, even where the enable is constant. The
# clock gate wrapper names its cell u_cell.
set clock_gates [get_cells -quiet -hierarchical [setting SYNTH_CLOCK_GATE_CELLS *u_cell]]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

# Inferred clock gates
set clock_gate_cell sg13g2_slgcp_1
if {[dict get $chosen clock_gating] eq "on"} {
    set_clock_gating -cells $clock_gate_cell
}

# Mapping
set synthesis_options {}
if {[dict get $chosen mapping] eq "area"} {
    lappend synthesis_options -goal area
}
if {[dict get $chosen effort] ne "medium"} {
    lappend synthesis_options -effort [dict get $chosen effort]
}
synthesize {*}$synthesis_options -stages [setting SYNTH_STAGES]

# Synthesis ties the test enable of a clock gate that it adds low. The scan
# insertion of the layout flow (flow/scan/scan.tcl) puts these pins on
# scan_en, as the RTL's gates have them.

report_results > $report_dir/$top.results.rpt
report_cell_usage > $report_dir/$top.cells.rpt
report_estimate -path_count 4 > $report_dir/$top.estimate.rpt
write_register_record $report_dir/$top.registers.tsv
write_netlist $output
