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

# Registers stay as written, so that the sign-off register check and the
# equivalence proof can pair every flop with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [setting SYNTH_RESETS]

# Constraints
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# Instantiated clock gates stay, even where the enable is constant. The
# clock gate wrapper names its cell u_cell.
set clock_gates [get_cells -quiet -hierarchical [setting SYNTH_CLOCK_GATE_CELLS *u_cell]]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -stages [setting SYNTH_STAGES]

report_results > $report_dir/$top.results.rpt
report_cell_usage > $report_dir/$top.cells.rpt
report_estimate -path_count 4 > $report_dir/$top.estimate.rpt
write_register_record $report_dir/$top.registers.tsv
write_netlist $output
