# Not part of the flow: the clock tree stage's placement of rib repeaters
# beside the macros that their ribs cross takes away the long rib nets that
# it served. At commit 251d832 flow/eco_round.sh runs it after each ECO
# round, up to two passes; by hand, with ECO_STAGE and BUILD_DIR set, it runs
# on a copy of a round's folder.
#
# A pass after an ECO round (ECO_STAGE names its folder) on the round's own
# database and extraction. Exits 4 where it has routed nets again, so that
# a second pass can follow, and 0 where no clock pin is over.
set stage_name $::env(ECO_STAGE)
set input_db $stage_name/dfb.odb
set corner_spef [dict create]
foreach corner {slow fast} {
    set spef [file normalize $::env(BUILD_DIR)]/$stage_name/$corner.spef
    if {![file readable $spef]} {
        error "clock slew: no parasitics for the $corner corner at $spef"
    }
    dict set corner_spef $corner $spef
}
source [file join [file dirname [file normalize [info script]]] corners.tcl]
source $flow_dir/reroute.tcl

# CLOCK PINS OVER THE LIMIT
# The constraints hold clock paths to 0.5 ns of slew at every corner. Each
# round routes every trunk net again among the signal wires that it keeps,
# and one laid on met1 and met2 can go over it at the slow corner where it
# was under before the round, so the round's own extraction is read here.
set clock_slew_limit 0.5
# Clock nets are known by their type, and the port nets by name: the clock
# tree stage also gave the trunk rule to data nets.
proc clock_pins_over {limit} {
    set over {}
    set port_nets [lmap port {clk ring_clk} {[[[ord::get_db_block] findBTerm $port] getNet] getName}]
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "CLOCK" && [$db_net getName] ni $port_nets} {
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $limit} {
                lappend over [list [$db_net getName] [get_full_name $pin] $slew]
            }
        }
    }
    return $over
}

proc write_over {file over} {
    set handle [open $file w]
    foreach entry [lsort -real -decreasing -index 2 $over] {
        lassign $entry net pin slew
        puts $handle [format "%-60s %-40s %.4f" $pin $net $slew]
    }
    close $handle
}

set over [clock_pins_over $clock_slew_limit]
write_over $stage_dir/clock_slew_before.rpt $over
puts "clock slew: [llength $over] clock pins over $clock_slew_limit ns on the round's extraction"
if {[llength $over] == 0} {
    exit 0
}

# ROUTING AGAIN
# Each net with a pin over the limit loses its wires, and so do the signal
# nets along its met3 and met4 guide runs. Every placed cell is locked, so
# that antenna repair moves nothing but its own diodes.
set block [ord::get_db_block]
set slow_nets [lsort -unique [lmap entry $over {lindex $entry 0}]]
set nets [lmap name $slow_nets {$block findNet $name}]
foreach net $nets {
    destroy_wire $net
}
set cleared [clear_along_runs [trunk_runs $nets]]
puts "clock slew: [llength $nets] clock nets and $cleared signal nets along their met3/met4 runs routed again"

set locked_here {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_here $inst
    }
}
route_after_edits
foreach inst $locked_here {
    $inst setPlacementStatus PLACED
}
tee -file $stage_dir/antenna.rpt {check_antennas}
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}
write_db $stage_dir/dfb.odb

# REPORTS
extract_corners $stage_dir
timing_summary $stage_dir/after.rpt
set over [clock_pins_over $clock_slew_limit]
write_over $stage_dir/clock_slew_after.rpt $over
puts "clock slew: [llength $over] clock pins over $clock_slew_limit ns after routing again"
exit [expr {[llength $over] > 0 ? 4 : 0}]
