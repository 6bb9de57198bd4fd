# CLOCKS
# Both clocks come from the tester at 25 MHz in one phase, so paths between
# them are timed as synchronous.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [get_clocks clk]
set_clock_uncertainty -setup 1.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# GRADE
source [file join [file dirname [file normalize [info script]]] grade.tcl]

# MODE
# Scan shift: scan enable high, reset synchronizers bypassed, SRAMs deselected
set_case_analysis 1 [get_ports scan_en]
# Scan shift: scan enable high, reset synchronizers bypassed, SRAMs deselected
set_case_analysis 1 [get_ports test_mode]

# PORT ELECTRICALS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set budget [expr {0.4 * 40.0}]

# core clock ports: stream, filter output, reset, scan and test
set core_inputs [get_ports {stream_valid stream_sof stream_data[*] filt_ready rst_n scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {stream_ready filt_valid filt_i[*] filt_q[*] filt_beam filt_range[*] filt_filter[*] scan_out[*]}]
set_input_delay {*}$core_outside -max $budget $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max $budget $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# ring clock ports
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_done ring_in_write ring_in_station[*] ring_in_addr[*] ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_done ring_out_write ring_out_station[*] ring_out_addr[*] ring_out_data[*]}]
set_input_delay {*}$ring_outside -max $budget $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max $budget $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs
