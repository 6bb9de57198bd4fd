set stage_name groute
set input_db cts/dfb.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]

# LAYERS
# Signals stay on met1 to met4 under the met5 straps. The adjustments are set
# here and not before placement, because the placer reads them as cell
# inflation. met1 and met2 give up part of their tracks to pin access in the
# cell rows: at 0.30 and 0.15 the router planned met1 at 21% and detailed
# routing then met tens of thousands of met1 shorts (route-2). The gcells
# along the SRAM pin edges hold one or two tracks, so met3 and met4 keep their
# full capacity: with 0.1 there, 235 edges overflowed at the scratch macro's
# port-1 pins.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.30
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0

# GLOBAL ROUTE
# The trunk nets carry trunk_order (see the session script) through global
# routing, repair and antenna repair. With no rule they came after the signal
# nets, and wherever met4 was full the router moved the edge, and the rest of
# the net, to met2 or met1 (route-8: 2,676 um of trunk guide runs over 20
# nets).
set ruled_nets [order_trunk_nets]
global_route \
    -congestion_iterations 100 \
    -congestion_report_file $stage_dir/congestion.rpt \
    -verbose

proc timing_summary {file} {
    tee -file $file {report_wns -digits 3}
    tee -append -file $file {report_tns -digits 3}
    tee -append -file $file {report_worst_slack -min -digits 3}
}
estimate_parasitics -global_routing
timing_summary $stage_dir/global_timing.rpt

# REPAIR
# On global-route parasitics, each step followed by legalization and an
# incremental reroute of what moved. The margins cover the growth from the
# global-route estimate to the routed net at the slow corner. On route-16 the
# nets repaired here that came within half of their limit grew by up to 35%
# in slew and 24% in capacitance, diode loads included.
proc reroute_changed {} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::stage_dir/congestion_repair.rpt
    estimate_parasitics -global_routing
}
estimate_parasitics -global_routing
repair_design -slew_margin 35 -cap_margin 25
reroute_changed
if {[sta::worst_slack_cmd max] < 0.0} {
    repair_timing -setup -setup_margin 0.05 -skip_pin_swap
    reroute_changed
}
if {[sta::worst_slack_cmd min] < 0.0} {
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    puts "hold delay cells: [add_hold_delay_cells hold_delay]"
    reroute_changed
}
timing_summary $stage_dir/repaired_timing.rpt

# ANTENNAS
# Jumpers and diodes on the global routes, with a 30% ratio margin, as on
# route-16. Route-18 put jumpers alone here and every diode after detailed
# routing, where the wires are known: its first antenna round after detailed
# routing took 2,570 diodes on 682 nets, and each round's reroute then took
# 15 to 28 iterations, some of them 15 minutes on a single tile (route stage
# 10,984 s against route-16's 3,991 s). Diodes placed before detailed routing
# cost no reroute. Repair cannot follow them in this session, since the
# parasitics are then inconsistent (EST-0104); the slew margin above was
# measured on route-16's nets with their diodes.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 2 -ratio_margin 30

# PINS ON WORKER EDGES
# The detailed router's first iteration works in boxes of seven gcells from
# the die origin, and a box that finds a kept wire ending on a pin takes only
# the pin's access points inside it. A met1 pin reaching less than a site past
# a vertical box edge has none beyond the edge, so the ECO stage's incremental
# route stops there with DRT-1231 (ring_out_data[8] RESET_B, 55 nm past
# x = 1593.9 um on route-7 and route-8). Such a cell shifts by the fewest
# sites, up to nine, after which each met1 pin clears the edge or reaches a
# site past it. Horizontal edges are left, since the cell would have to
# change rows.
set gcell_x [[$block getGCellGrid] getGridX]
set worker_edges {}
for {set index 7} {$index < [llength $gcell_x]} {incr index 7} {
    lappend worker_edges [lindex $gcell_x $index]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc short_of_edge {inst} {
    global worker_edges site_width
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach shape [$iterm getGeometries] {
            lassign $shape layer box
            if {[$layer getName] ne "met1"} {
                continue
            }
            foreach edge $worker_edges {
                set east [expr {[$box xMax] - $edge}]
                set west [expr {$edge - [$box xMin]}]
                if {$east >= 0 && $west >= 0 && min($east, $west) < $site_width} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Row occupants and cells short of an edge
set row_cells [dict create]
set flagged {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set pad [expr {[$master getName] eq "sky130_fd_sc_hd__conb_1" ? $site_width : 0}]
    dict lappend row_cells [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] $inst]
    if {[$inst getPlacementStatus] eq "PLACED" && [short_of_edge $inst]} {
        lappend flagged $inst
    }
}

# Moves that shift the cell by the given sites, pushing up to four
# neighbours along its row, or nothing where the row ends or a fixed cell
# such as a tap is in the way
proc shift_plan {inst sites} {
    global block row_cells site_width
    lassign [$inst getLocation] x y
    set right_edge [expr {$x + [[$inst getMaster] getWidth]}]
    set west [expr {$sites < 0}]
    set ahead {}
    foreach cell [dict get $row_cells $y] {
        lassign $cell left right other
        if {$other ne $inst && (($west && $right <= $x) || (!$west && $left >= $right_edge))} {
            lappend ahead $cell
        }
    }
    if {$west} {
        set ahead [lsort -integer -decreasing -index 1 $ahead]
        set front [expr {$x + $sites * $site_width}]
    } else {
        set ahead [lsort -integer -increasing -index 0 $ahead]
        set front [expr {$right_edge + $sites * $site_width}]
    }
    set plan [list [list $inst [expr {$sites * $site_width}]]]
    foreach cell $ahead {
        lassign $cell left right other
        set shift [expr {$west ? $front - $right : $front - $left}]
        if {($west && $shift >= 0) || (!$west && $shift <= 0)} {
            break
        }
        if {[$other getPlacementStatus] ne "PLACED" || [llength $plan] > 4} {
            return {}
        }
        lappend plan [list $other $shift]
        set front [expr {$west ? $left + $shift : $right + $shift}]
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == $y && [$row_box xMin] <= $x && $x < [$row_box xMax]} {
            if {$front < [$row_box xMin] || $front > [$row_box xMax]} {
                return {}
            }
            return $plan
        }
    }
    return {}
}

# Shifts, with an incremental global route of the moved cells' nets
global_route -start_incremental
set moved 0
set pushed 0
foreach inst $flagged {
    set y [lindex [$inst getLocation] 1]
    set done 0
    foreach sites {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9} {
        set plan [shift_plan $inst $sites]
        if {[llength $plan] == 0} {
            continue
        }
        foreach step $plan {
            lassign $step cell shift
            lassign [$cell getLocation] x
            $cell setLocation [expr {$x + $shift}] $y
        }
        set clear 1
        foreach step $plan {
            if {[short_of_edge [lindex $step 0]]} {
                set clear 0
            }
        }
        if {$clear} {
            set shifts [dict create {*}[concat {*}$plan]]
            dict set row_cells $y [lmap cell [dict get $row_cells $y] {
                lassign $cell left right other
                set shift [expr {[dict exists $shifts $other] ? [dict get $shifts $other] : 0}]
                list [expr {$left + $shift}] [expr {$right + $shift}] $other
            }]
            incr pushed [expr {[llength $plan] - 1}]
            set done 1
            break
        }
        foreach step $plan {
            lassign $step cell shift
            lassign [$cell getLocation] x
            $cell setLocation [expr {$x - $shift}] $y
        }
    }
    if {$done} {
        incr moved
    } else {
        puts "worker edges: [$inst getName] left in place, no shift clears its met1 pin"
    }
}
global_route -end_incremental -congestion_report_file $stage_dir/congestion_edges.rpt
puts "worker edges: $moved of [llength $flagged] cells moved, $pushed neighbours pushed"
check_placement
global_connect
restore_trunk_rules $ruled_nets
lassign [lift_trunk_guides [dict keys $ruled_nets]] lifted_nets lifted_length
puts "guides of $lifted_nets trunk nets moved to met3 and met4, [format %.1f $lifted_length] um"
write_db $stage_dir/dfb.odb
