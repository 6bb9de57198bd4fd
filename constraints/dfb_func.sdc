# CLOCKS
create_clock -name clk -period 13.333 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# GRADE
source [file join [file dirname [file normalize [info script]]] grade.tcl]

# MODE
# The flow sets flow_test_free to leave scan_en and test_mode free, so that
# their nets are buffered and timed like any other.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode holds test mode off
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Flow only: the free test inputs are bounded by the shift mode's period
    # less its 40% input budget, since no mode times them at the core clock.
    set_max_delay 24.0 -from [get_ports {scan_en test_mode}]
}

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# stream, west edge
set stream_inputs [get_ports {stream_valid stream_sof stream_data[*]}]
set_input_delay {*}$core_outside -max 6.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 6.0 [get_ports stream_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports stream_ready]

# filter output, east edge
set filt_outputs [get_ports {filt_valid filt_i[*] filt_q[*] filt_beam filt_range[*] filt_filter[*]}]
set_input_delay {*}$core_outside -max 5.3 [get_ports filt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports filt_ready]
set_output_delay {*}$core_outside -max 5.3 $filt_outputs
set_output_delay {*}$core_outside -min 0.0 $filt_outputs

# register ring, north edge
set ring_inputs [get_ports {ring_in_valid ring_in_done ring_in_write ring_in_station[*] ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_done ring_out_write ring_out_station[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 22.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 22.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# scan and test, south edge, at 40% of the period
set test_budget [expr {0.4 * 13.333}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max $test_budget $test_inputs
set_input_delay {*}$core_outside -min 0.0 $test_inputs
set_output_delay {*}$core_outside -max $test_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n assert at any time and release through a two-flop
# synchronizer, so they get a bound of one core clock period instead of a
# budget, and no hold check.
set reset_ports [get_ports {rst_n ring_rst_n}]
set_max_delay 13.333 -ignore_clock_latency -from $reset_ports
# The flow keeps removal from the resets and hold between the clocks, which
# the shift mode times with the synchronizers bypassed and both clocks in one
# phase, so that their repair happens here.
if {![info exists ::flow_test_free] || !$::flow_test_free} {
    # Asynchronous reset inputs have no hold relation to either clock
    set_false_path -hold -from $reset_ports
}

# CLOCK CROSSINGS
# Configuration and status cross by a request/acknowledge handshake with held
# data and two-flop synchronizers. Every crossing path is bounded to one core
# clock period, so held data settles before the synchronized request or
# acknowledge is acted on at either side.
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 13.333 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
if {![info exists ::flow_test_free] || !$::flow_test_free} {
    # Hold between the asynchronous clocks has no meaning; the synchronizers absorb it
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # Hold between the asynchronous clocks has no meaning; the synchronizers absorb it
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
}
