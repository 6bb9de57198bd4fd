set stage_name route
set input_db groute/dfb.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]

# The global route, the repair and the first antenna diodes come from the
# global-route stage, with its guides in the database.

# DETAILED ROUTE
route_in_detail $stage_dir/drc.rpt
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
extract_corners $stage_dir
tee -file $stage_dir/timing.rpt {report_wns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_tns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $stage_dir/timing.rpt {report_clock_skew -setup -digits 3}
tee -append -file $stage_dir/timing.rpt {report_check_types -max_slew -max_capacitance -violators}
