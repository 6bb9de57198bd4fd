# Session for the stages after the clock tree: slow and fast corners, the
# stage's input database, propagated clocks and the functional constraints.
# The caller sets stage_name and input_db (a path below the build folder).
source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Scan enable and test mode stay free, so their nets are buffered and shift
# paths get hold repair.
set flow_test_free 1
open_stage $stage_name

# CORNERS
# Setup is repaired at the slow corner and hold at both. Each corner is a
# scene with a mode of its own, because OpenSTA keeps timing derates per mode:
# with both corners in one mode, the fast corner took the slow grade's 1.134
# late cell derate and SRAM check scale (route-8: fast setup 0.467 ns under
# sign-off's figure).
set slow_corner $grade_corner
set sram_libs [grade::write_sram_liberty $build_dir/lib]
foreach lib [concat [list $slow_lib $fast_lib] $sram_libs] {
    read_liberty $lib
}
set_mode slow
define_scene slow -mode slow -liberty [concat [list $slow_lib] $sram_libs]
set_mode fast
define_scene fast -mode fast -liberty [concat [list $fast_lib] $sram_libs]

read_stage_db $input_db

# Parasitics that the caller names in corner_spef (scene to file) are read
# ahead of the constraints, because the port budgets take their reference
# register from the clock arrivals: chosen without wires, it stood 140 ps
# early at the fast corner on route-8 (filt_filter[0] output hold).
if {[info exists corner_spef]} {
    dict for {scene spef} $corner_spef {
        read_spef -corner $scene $spef
    }
}

set ::clock_tree_built 1
# Each mode reads the constraints with its own corner's grade. set_mode in
# this build makes a mode but does not return to one, so the command scene
# is set instead. The port budget helper records referenced input delays by
# port and clock but not by mode, and would refuse the second mode's, so its
# record is cleared before each mode.
foreach {scene corner} [list slow $slow_corner fast $fast_corner] {
    sta::set_cmd_scene $scene
    set ::grade_corner $corner
    if {[info exists ::clock_arrival::referenced]} {
        set ::clock_arrival::referenced {}
    }
    read_sdc $root_dir/constraints/dfb_func.sdc
    # Sign-off's shift mode times removal from the reset ports, whose
    # synchronizers it bypasses, and the functional mode leaves those ports
    # unclocked. Here they get the shift mode's minimum input delay, at the
    # mean clock arrival, so that hold repair covers their release (route-5
    # missed it by 0.689 ns at ring_rst_n). The reset bound of one core
    # period still holds their longest paths.
    set_input_delay -min 0.0 {*}[at_mean_arrival clk] [get_ports rst_n]
    set_input_delay -max 0.0 {*}[at_mean_arrival clk] [get_ports rst_n]
    set_input_delay -min 0.0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]
    set_input_delay -max 0.0 {*}[at_mean_arrival ring_clk] [get_ports ring_rst_n]
}
set ::grade_corner $slow_corner
sta::set_cmd_scene slow
kit_rc
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# TRUNK NETS IN GLOBAL ROUTING
# The global router takes the clock layer range as a preference: where met3
# and met4 are full it lays a clock net on met1 and met2 without a message.
# It assigns layers to nets with a non-default rule first. The trunk rule
# itself, at double width and spacing, stops global routing on an edge usage
# over its own limit (GRT-0228) and antenna repair's reroute on a heap
# underflow (GRT-0183). So wherever the flow routes globally after the clock
# tree stage (the global-route stage, antenna repair and the ECO rounds), the
# trunk nets carry in its place trunk_order, a rule of default width and
# spacing, which costs one track like no rule and keeps their turn ahead of
# the signal nets, and the trunk rule goes back on for detailed routing.
proc order_rule {} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule trunk_order]
    if {$rule ne "NULL"} {
        return $rule
    }
    set tech [ord::get_db_tech]
    set widths {}
    set spacings {}
    foreach name {met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        lappend widths $name [expr {double([$layer getWidth]) / [$tech getDbUnitsPerMicron]}]
        lappend spacings $name [expr {double([$layer getSpacing]) / [$tech getDbUnitsPerMicron]}]
    }
    create_ndr -name trunk_order -width $widths -spacing $spacings
    return [$block findNonDefaultRule trunk_order]
}

# Gives every net under a rule trunk_order, and returns the rules taken off
# as a dictionary from net name to rule
proc order_trunk_nets {} {
    set order [order_rule]
    set ruled [dict create]
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] ne "trunk_order"} {
            dict set ruled [$net getName] $rule
            $net setNonDefaultRule $order
        }
    }
    return $ruled
}

proc restore_trunk_rules {ruled} {
    set block [ord::get_db_block]
    dict for {name rule} $ruled {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            $net setNonDefaultRule $rule
        }
    }
}

# TRUNK GUIDES ON THEIR LAYERS
# An incremental global route keeps the tracks of every net that it does not
# reroute, and where met3 and met4 are full on a trunk net's way it lays that
# net on met1 and met2, rule or no rule. So after each global route the
# guides of a trunk net that run along more than one global-route cell on met1
# or met2 are moved two layers up (met1 to met3, met2 to met4, the same
# direction), and every cell where such a run meets another guide of the net
# or one of its pins keeps a cell-sized guide on the run's own layer and the
# layer above it, for the vias. Detailed routing then lays the trunk net at
# its rule on met3 and met4 and moves the signal wires that stand there, as it
# does for any short. Returns the number of nets and the length moved, in um.
proc lift_trunk_guides {names} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set units [$block getDbUnitsPerMicron]
    set grid_x [[$block getGCellGrid] getGridX]
    set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set origin_x [lindex $grid_x 0]
    set origin_y [lindex [[$block getGCellGrid] getGridY] 0]
    set up {met1 {met2 met3} met2 {met3 met4}}
    set lifted_nets 0
    set lifted_length 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set runs {}
        set others {}
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            if {[dict exists $up $layer] && [[$guide getViaLayer] getName] eq $layer
                && max([$box dx], [$box dy]) > $step} {
                lappend runs $guide
            } else {
                lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[llength $runs] == 0} {
            continue
        }
        # Pins as cell-sized boxes
        foreach iterm [$net getITerms] {
            set bbox [$iterm getBBox]
            set cx [expr {$origin_x + (([$bbox xMin] + [$bbox xMax]) / 2 - $origin_x) / $step * $step}]
            set cy [expr {$origin_y + (([$bbox yMin] + [$bbox yMax]) / 2 - $origin_y) / $step * $step}]
            lappend others [list $cx $cy [expr {$cx + $step}] [expr {$cy + $step}]]
        }
        set run_boxes {}
        foreach guide $runs {
            set box [$guide getBox]
            lappend run_boxes [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
            incr lifted_length [expr {max([$box dx], [$box dy])}]
            odb::dbGuide_destroy $guide
        }
        foreach run $run_boxes {
            lassign $run layer x0 y0 x1 y1 congested
            lassign [dict get $up $layer] middle top
            set top_layer [$tech findLayer $top]
            odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
            foreach other [concat $others [lmap r $run_boxes {lrange $r 1 4}]] {
                lassign $other a0 b0 a1 b1
                set c0 [expr {max($x0, $a0)}]
                set d0 [expr {max($y0, $b0)}]
                set c1 [expr {min($x1, $a1)}]
                set d1 [expr {min($y1, $b1)}]
                if {$c0 >= $c1 || $d0 >= $d1 || ($c0 == $x0 && $d0 == $y0 && $c1 == $x1 && $d1 == $y1)} {
                    continue
                }
                foreach stack_layer [list $layer $middle] {
                    set stack [$tech findLayer $stack_layer]
                    odb::dbGuide_create $net $stack $stack [odb::new_Rect $c0 $d0 $c1 $d1] $congested
                }
            }
        }
        incr lifted_nets
    }
    return [list $lifted_nets [expr {double($lifted_length) / $units}]]
}

# DETAILED ROUTE WITH ANTENNA ROUNDS
# Rerouted long nets can break the antenna rule again, so antennas are
# repaired and the design routed again, up to three times, with the trunk
# nets under trunk_order while antenna repair reroutes. The 30% margin
# and five iterations are route-16's, whose rounds here each converged
# within 13 iterations of the router; route-18's single iteration at 10%
# left rounds of up to 28.
proc route_in_detail {drc_report} {
    set route_args [list -output_drc $drc_report -droute_end_iter 64 -verbose 1]
    detailed_route {*}$route_args
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        set ruled_nets [order_trunk_nets]
        repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
        restore_trunk_rules $ruled_nets
        lassign [lift_trunk_guides [dict keys $ruled_nets]] lifted_nets lifted_length
        puts "antenna round $round: guides of $lifted_nets trunk nets moved to met3 and met4, [format %.1f $lifted_length] um"
        global_connect
        detailed_route {*}$route_args
    }
}

# ROUTED PARASITICS
# Each corner's wires from the kit's rules for it, as sign-off extracts them,
# written to the given folder as PREFIXslow.spef and PREFIXfast.spef and read
# back for that corner. The database is to be written first: extraction
# drops the router's patches.
proc extract_corners {dir {prefix ""}} {
    foreach corner {slow fast} {
        extract_parasitics -ext_model_file [rcx_rules $corner]
        write_spef $dir/$prefix$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $dir/$prefix$corner.spef
    }
}

# HOLD DELAY CELLS
# repair_timing stops on some hold endpoints without adding a buffer
# (RSZ-0064), so each endpoint still short of hold gets a delay cell at its
# pin where its setup slack can take it. Up to three passes.
proc add_hold_delay_cells {prefix} {
    set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
    set delay_count 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set short {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
            set pin [get_property $path_end endpoint]
            if {[get_property $pin slack_max] > 1.5} {
                lappend short $pin
            }
        }
        if {[llength $short] == 0} {
            break
        }
        foreach pin $short {
            incr delay_count
            insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
                -buffer_name ${prefix}_$delay_count -net_name ${prefix}_net_$delay_count
        }
    }
    return $delay_count
}
