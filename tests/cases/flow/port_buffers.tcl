# Port-buffer mend on release 2.0's placed top, after two bad edits: an output port moved onto its
# buffer's logic net, and an input port that also drives a gate directly

source [file join [file dirname [info script]] .. .. .. flow lib ports.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach liberty $::env(LIB_SLOW) {
    read_liberty $liberty
}
read_db $::env(PORT_TEST_DB)
set block [ord::get_db_block]

proc expect {what value wanted} {
    if {$value ne $wanted} {
        error "port buffers test: $what is $value, expected $wanted"
    }
    puts "port buffers test: $what $value"
}

proc masters {net} {
    lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }
}

expect "ports mended on the placed top" [mend_port_buffers sg13g2_buf_2 sg13g2_buf_* {core_clk ring_clk}] 0

# Output port on logic
set port [$block findBTerm trk_valid]
set buffer [[[$port getNet] getFirstOutput] getInst]
set logic_net [[$buffer findITerm A] getNet]
$port disconnect
$port connect $logic_net
expect "ports mended after the output edit" [mend_port_buffers sg13g2_buf_2 sg13g2_buf_* {core_clk ring_clk}] 1
expect "cells on trk_valid's net" [masters [$port getNet]] sg13g2_buf_2

# Input port on a gate
set port [$block findBTerm seg_valid]
set input_buffer [[lindex [[$port getNet] getITerms] 0] getInst]
set gate_pin ""
foreach iterm [[[$input_buffer findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
        set gate_pin $iterm
        break
    }
}
$gate_pin disconnect
$gate_pin connect [$port getNet]
expect "ports mended after the input edit" [mend_port_buffers sg13g2_buf_2 sg13g2_buf_* {core_clk ring_clk}] 1
expect "cells on seg_valid's net" [masters [$port getNet]] sg13g2_buf_2
expect "gate behind the new buffer" [expr {[$gate_pin getNet] ne [$port getNet]}] 1
