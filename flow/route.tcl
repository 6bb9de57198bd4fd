set stage_name route
set input_db groute/dfb.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]

# The global route, the repair and the first antenna diodes come from the
# global-route stage, with its guides in the database.

# DETAILED ROUTE
set route_args [list -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again, so repair and route
# again, up to three times.
# The trunk rule is off while antenna repair reroutes (GRT-0183 otherwise).
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    set ruled_nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ruled_nets [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
    foreach entry $ruled_nets {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
    global_connect
    detailed_route {*}$route_args
}
write_db $stage_dir/dfb.odb

# CHECKS
tee -file $stage_dir/antenna.rpt {check_antennas}
set drc_count 0
if {[file exists $stage_dir/drc.rpt]} {
    set handle [open $stage_dir/drc.rpt]
    set drc_count [regexp -all -line {^violation type} [read $handle]]
    close $handle
}
puts "router violations: $drc_count"

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
tee -file $stage_dir/timing.rpt {report_wns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_tns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $stage_dir/timing.rpt {report_clock_skew -setup -digits 3}
tee -append -file $stage_dir/timing.rpt {report_check_types -max_slew -max_capacitance -violators}
