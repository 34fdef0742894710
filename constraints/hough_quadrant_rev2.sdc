# Histogram partition constraints of release 2.0, modes func and shift

if {[info exists SIGNOFF_MODE]} {
    set mode $SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "hough_quadrant.sdc: unknown mode $mode"
}

# core_clk
if {$mode eq "shift"} {
    set core_period 40.0
} else {
    set core_period 7.299
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test control
# Both inputs are static within a mode, so each mode times one value only.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
}

# test_mode bypasses the reset synchronizers, so every register's clear passes its multiplexer. Timed as
# a static input of core_clk, it lets synthesis take the clear for a reset and turn register enables
# into clock gates. The case analysis above holds its value in both modes, so the delay times no path.
set_input_delay 0.0 -clock core_clk [get_ports test_mode]

# Drivers and loads
set data_inputs [get_ports {core_rst_n quad_id[*] bc_valid bc_kind[*] bc_data[*] pk_ready scan_in[*]}]
set data_outputs [get_ports {pk_valid pk_data[*] scan_out[*]}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports core_clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $data_inputs
set_load 0.015 $data_outputs
set_max_fanout 8 [current_design]

# Port budgets
# Counted from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

if {$mode eq "func"} {
    # Broadcast, peak and reset ports: the top keeps 60% of the period for the channel wires
    set channel_inputs [get_ports {core_rst_n quad_id[*] bc_valid bc_kind[*] bc_data[*] pk_ready}]
    set_input_delay {*}$outside -max 4.4 $channel_inputs
    set_input_delay {*}$outside -min 0.0 $channel_inputs
    set_output_delay {*}$outside -max 4.4 [get_ports {pk_valid pk_data[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {pk_valid pk_data[*]}]

    # Scan data: 30% of the period on each side, as at the top
    set scan_budget [expr {0.3 * $core_period}]
    set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
    set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
    set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
    set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
} else {
    # Every port while shifting at 25 MHz: 30% of the period on each side
    set shift_budget [expr {0.3 * $core_period}]
    set_input_delay {*}$outside -max $shift_budget $data_inputs
    set_input_delay {*}$outside -min 0.0 $data_inputs
    set_output_delay {*}$outside -max $shift_budget $data_outputs
    set_output_delay {*}$outside -min 0.0 $data_outputs
}
