source [file join [file dirname [file normalize [info script]]] session.tcl]
set stage_dir $build_dir/place
file mkdir $stage_dir
set ci_only [expr {[info exists ::env(PLACE_CI)] && $::env(PLACE_CI) eq "1"}]

read_db $build_dir/pdn/dfb.odb
set block [ord::get_db_block]

# Unmatched names in the SDC are warnings in the timer, so they are caught here.
tee -variable sdc_log [list read_sdc $root_dir/constraints/dfb_func.sdc]
kit_rc
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
}
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
write_db $stage_dir/global.odb

# CHECKS
set failures {}

foreach line [split $sdc_log "\n"] {
    if {[string match "*not found*" $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

tee -file $stage_dir/check_setup.rpt {check_setup -verbose -unconstrained_endpoints -no_clock -loops -multiple_clock -generated_clocks}
set handle [open $stage_dir/check_setup.rpt]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    lappend failures "check_setup: [lindex [split $setup_text \n] 0] (see check_setup.rpt)"
}

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
            [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

global_connect
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating > 0} {
    lappend failures "$floating supply pins are unconnected"
}
# Cells are not on rows yet, so only the grid itself is checked here.
foreach net {VPWR VGND} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "power grid $net: $message"
    }
}

foreach failure $failures {
    puts "CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "placement checks passed"
if {$ci_only} {
    exit 0
}

# TIE CELLS
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO

# PORT BUFFERS
# Every port meets exactly one buffer, so the parent sees one known load or
# driver. Clock ports are left to the tree.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# SRAM ADDRESS DRIVERS
# Each switching addr and wmask pin gets its own strong buffer just outside the
# halo, because the pins have a tight transition limit and long nets to them.
set units [$block getDbUnitsPerMicron]
set reach [expr {round(($macro_halo + 4.0) * $units)}]
set sram_buffers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        set matched 0
        foreach pattern $sram_buffered_pins {
            if {[string match $pattern $pin_name]} {
                set matched 1
            }
        }
        set net [$iterm getNet]
        if {!$matched || $net eq "NULL"} {
            continue
        }
        set driver_is_tie 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match *conb* [[[$driver getInst] getMaster] getName]]} {
                set driver_is_tie 1
            }
        }
        if {$driver_is_tie} {
            continue
        }

        # just outside the macro edge nearest the pin
        lassign [$iterm getAvgXY] found x y
        set edges [list \
            [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $reach}] $y] \
            [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $reach}] $y] \
            [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $reach}]] \
            [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $reach}]]]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
        lassign $nearest x y
        set label [string map {. _ [ _ ] {}} "[$inst getName]_$pin_name"]
        insert_buffer -buffer_cell $sram_buffer \
            -load_pins [list [get_pins "[$inst getName]/$pin_name"]] \
            -buffer_name sram_buffer_$label -net_name sram_net_$label \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        incr sram_buffers
    }
}
puts "SRAM pin buffers: $sram_buffers"

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap

# LEGALIZATION
detailed_placement
optimize_mirroring
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}
global_connect
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

# REPORTS
estimate_parasitics -placement
tee -file $stage_dir/timing.rpt {report_worst_slack -max -digits 3}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $stage_dir/timing.rpt {report_tns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 3}
tee -file $stage_dir/area.rpt {report_design_area}
tee -append -file $stage_dir/area.rpt {report_cell_usage}

# PICTURE
# Supplies hidden, so the cells show between the macros
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/dfb.png

write_db $stage_dir/dfb.odb
