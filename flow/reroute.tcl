# TIMING SUMMARY
proc timing_summary {file} {
    tee -file $file {report_wns -digits 3}
    tee -append -file $file {report_tns -digits 3}
    tee -append -file $file {report_worst_slack -min -digits 3}
    tee -append -file $file {report_check_types -max_slew -max_capacitance -violators}
}

# WIRES
proc destroy_wire {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# ROOM ALONG TRUNK RUNS
# The detailed router does not hold a net to its guides' layers: where the
# signal wires that it keeps hold met3 and met4 along a trunk net's guides,
# it lays the trunk net on met1 and met2 beside them (route-23: the first
# round's clock repeater nets 51% on the rule). So the signal nets whose met3
# or met4 guides overlap a met3 or met4 run (over one global-route cell) of
# a trunk net that is routed again lose their wires too, keep their guides,
# and are routed in the same detailed route as the trunk net. In a trial of
# the first round on route-21's databases this took 755 signal nets for 22
# trunk nets, and the clock repeater nets went from 41% to 81% on the rule
# (runs/route_23.rst).
proc trunk_runs {nets} {
    set block [ord::get_db_block]
    set grid_x [[$block getGCellGrid] getGridX]
    set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    set runs [dict create]
    foreach net $nets {
        foreach guide [$net getGuides] {
            set layer [[$guide getLayer] getName]
            set box [$guide getBox]
            if {$layer in {met3 met4} && [[$guide getViaLayer] getName] eq $layer && max([$box dx], [$box dy]) > $step} {
                dict lappend runs $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $runs
}

proc on_trunk_run {net runs} {
    foreach guide [$net getGuides] {
        set layer [[$guide getLayer] getName]
        if {![dict exists $runs $layer]} {
            continue
        }
        set box [$guide getBox]
        foreach run [dict get $runs $layer] {
            lassign $run x0 y0 x1 y1
            if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
                return 1
            }
        }
    }
    return 0
}

# Removes the wires of the routed signal nets along the runs, and returns
# their number
proc clear_along_runs {runs} {
    set cleared 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        if {[on_trunk_run $net $runs]} {
            destroy_wire $net
            incr cleared
        }
    }
    return $cleared
}

# Antenna repair reroutes its nets globally, and without -allow_congestion
# it marks their guides congested wherever the stage's other nets crowd a
# gcell, which detailed routing then refuses (DRT-0352, in a trial of this
# stage with clock repeaters on route-6's ECO database, with jumpers and with
# diodes only). As for the stage's own incremental route, congestion is left
# to detailed routing.
rename repair_antennas repair_antennas_strict
proc repair_antennas {args} {
    repair_antennas_strict {*}$args -allow_congestion
}

# The router can stop on a pin of an untouched net that has no access point
# (DRT-1231: two register reset pins in route-7's first round, after 1,871
# nets had lost their wires). Those nets lose their wires too and the route
# runs again, up to three times. Should the router meet a wire that it cannot
# read (DRT-1010), every signal wire goes and the design is routed again
# from the guides.
proc route_after_edits {} {
    global stage_dir
    set block [ord::get_db_block]
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        if {![catch {tee -variable output [list route_in_detail $stage_dir/drc.rpt]} message]} {
            return
        }
        set trace $::errorInfo
        if {[string match "*DRT-1010*" $message]} {
            puts "ECO: $message; every signal net is routed again"
            foreach net [$block getNets] {
                if {![$net isSpecial]} {
                    destroy_wire $net
                }
            }
            route_in_detail $stage_dir/drc.rpt
            return
        }
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output]
        if {![string match "*DRT-1231*" $message] || [llength $pins] == 0} {
            error $message $trace
        }
        foreach {line pin} $pins {
            set slash [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "ECO: no instance for pin $pin of DRT-1231"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
            puts "ECO: DRT-1231 at $pin; net [$net getName] is routed again"
            destroy_wire $net
        }
    }
    error "ECO: detailed routing stopped on DRT-1231 three times"
}
