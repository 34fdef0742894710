# Track finder block constraints, modes func and shift

set tf_mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set tf_mode $::env(SIGNOFF_MODE) }
if {[info exists ::SIGNOFF_MODE]} { set tf_mode $::SIGNOFF_MODE }
if {$tf_mode ni {func shift}} { error "track_finder.sdc: unknown mode $tf_mode" }

# Both clocks run at 25 MHz while shifting
if {$tf_mode eq "func"} {
  set core_period 7.299
} else {
  set core_period 40.0
}
set ring_period 40.0

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test control
# test_mode selects the reset bypass and scan_en the scan path and forced clock gates, so each mode holds both constant.
if {$tf_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}

# Derates and port electrical values
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Port groups
set segment_inputs [get_ports {seg_valid seg_data[*] trk_ready}]
set track_outputs [get_ports {seg_ready trk_valid trk_data[*]}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set test_inputs [get_ports {test_mode scan_en}]

if {$tf_mode eq "func"} {
  set segment_in_ns 2.9
  set track_out_ns 3.3
  set ring_in_ns 18.0
  set ring_out_ns 18.0
} else {
  set segment_in_ns [expr {0.3 * $core_period}]
  set track_out_ns [expr {0.3 * $core_period}]
  set ring_in_ns [expr {0.3 * $ring_period}]
  set ring_out_ns [expr {0.3 * $ring_period}]
}
set core_scan_ns [expr {0.3 * $core_period}]
set ring_scan_ns [expr {0.3 * $ring_period}]

# Segment and track streams, east edge
set_input_delay {*}$core_outside -max $segment_in_ns $segment_inputs
set_input_delay {*}$core_outside -min 0.0 $segment_inputs
set_output_delay {*}$core_outside -max $track_out_ns $track_outputs
set_output_delay {*}$core_outside -min 0.0 $track_outputs

# Register ring, north edge
set_input_delay {*}$ring_outside -max $ring_in_ns $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_out_ns $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan chains, south edge
set_input_delay {*}$core_outside -max $core_scan_ns $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_ns $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_scan_ns [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max $ring_scan_ns [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[4]}]
set_input_delay {*}$core_outside -max $core_scan_ns $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs

# Resets
# Both resets come from the chip's reset logic with 30% of their clock's period taken outside. In func they
# are asserted asynchronously and released through their own synchroniser, so their paths get a bound of one
# period of their clock instead of a capture edge, and no hold check. While shifting, test_mode takes the
# synchronisers out and the tester drives the resets like any other input.
# In func the bound ignores the capture clock's latency, so the input delay counts from the clock's edge at
# its port as well. Taken from the registers' mean arrival, it would charge the whole tree against the bound.
if {$tf_mode eq "func"} {
  set core_reset_outside [list -clock core_clk]
  set ring_reset_outside [list -clock ring_clk]
} else {
  set core_reset_outside $core_outside
  set ring_reset_outside $ring_outside
}
set_input_delay {*}$core_reset_outside -max [expr {0.3 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_reset_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$ring_reset_outside -max [expr {0.3 * $ring_period}] [get_ports ring_rst_n]
set_input_delay {*}$ring_reset_outside -min 0.0 [get_ports ring_rst_n]
if {$tf_mode eq "func"} {
  set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
  set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
  set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
}

# Crossings between core_clk and ring_clk
# The register set and the status word cross only behind a request and acknowledge pair of two-flop
# synchronisers, so these paths need a bound of one core period rather than a timed edge, and no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
