set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings.tcl
source $root_dir/constraints/grade.tcl
set_thread_count $::env(THREADS)

# Scan enable and test mode stay free, so their nets are buffered and shift
# paths get hold repair.
set flow_test_free 1
set stage_dir $build_dir/route
file mkdir $stage_dir

# CORNERS
set fast_lib [string map {ss_100C_1v60 ff_n40C_1v95} $slow_lib]
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

read_db $build_dir/cts/dfb.odb
set block [ord::get_db_block]
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
}

set ::clock_tree_built 1
read_sdc $root_dir/constraints/dfb_func.sdc
source $platform/setRC.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# LAYERS
# Signals stay on met1 to met4 under the met5 straps. The adjustments are set
# here and not before placement, because the placer reads them as cell
# inflation. The gcells along the SRAM pin edges hold one or two tracks, so
# met3 and met4 keep their full capacity. With 0.1 there, 235 edges
# overflowed at the scratch macro's port-1 pins.
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# GLOBAL ROUTE
# The trunk rule comes off the nets for global routing and antenna repair and
# goes back on for detailed routing. With it, the global router stopped on an
# edge usage over its own limit (GRT-0228), and antenna repair's reroute
# stopped on a heap underflow (GRT-0183).
set ruled_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        lappend ruled_nets [list $net $rule]
        $net setNonDefaultRule NULL
    }
}
global_route \
    -guide_file $stage_dir/dfb.guide \
    -congestion_iterations 100 \
    -congestion_report_file $stage_dir/congestion.rpt \
    -verbose
write_db $stage_dir/global.odb

estimate_parasitics -global_routing
tee -file $stage_dir/global_timing.rpt {report_wns -digits 3}
tee -append -file $stage_dir/global_timing.rpt {report_tns -digits 3}
tee -append -file $stage_dir/global_timing.rpt {report_worst_slack -min -digits 3}

# ANTENNAS
# Each iteration reroutes globally, which took about 8 minutes here, so two
# are run before detailed routing and the rest after it.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30
check_placement
global_connect
foreach entry $ruled_nets {
    lassign $entry net rule
    $net setNonDefaultRule $rule
}

# DETAILED ROUTE
set route_args [list -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again, so repair and route
# again, up to three times.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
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
