source [file join [file dirname [file normalize [info script]]] session.tcl]
set stage_dir $build_dir/scan
file mkdir $stage_dir

read_db $build_dir/place/dfb.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

read_sdc $root_dir/constraints/dfb_func.sdc
kit_rc
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
}

set chain_count 8
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set lockup_master_high [$db findMaster sky130_fd_sc_hd__dlxtp_1]
set port_buffer_master [$db findMaster sky130_fd_sc_hd__buf_4]
set bin_height [expr {round(20.0 * $units)}]

# CLOCK DOMAINS
# A flop's domain is the clock port behind its clock pin and the parity of the
# inverters on the way, traced through buffers, inverters and clock gates.
proc clock_domain {net} {
    set parity 0
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $parity]
            }
        }
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match *clkp* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[string match *inv* $master]} {
                set next [[$inst findITerm A] getNet]
                set parity [expr {1 - $parity}]
            } elseif {[string match *buf* $master]} {
                set next [[$inst findITerm A] getNet]
            } else {
                error "scan: clock net [$net getName] is driven by [$inst getName] ($master)"
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            error "scan: clock net [$net getName] has no driver"
        }
        set net $next
    }
    error "scan: clock trace from [$net getName] does not end"
}

proc clock_iterm {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        set iterm [$inst findITerm CLK_N]
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS
# The floorplan stage swapped every flop for its scan twin, so a plain flop
# left here is an error.
set flops {}
set domain_of [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        error "scan: flop [$inst getName] ($master) has no scan twin"
    }
    if {![regexp {^sky130_fd_sc_hd__sdf} $master]} {
        continue
    }
    set clock_net [[clock_iterm $inst] getNet]
    if {$clock_net eq "NULL"} {
        error "scan: flop [$inst getName] has no clock"
    }
    set domain [clock_domain $clock_net]
    if {[[$inst getMaster] findMTerm CLK_N] ne "NULL"} {
        lset domain 1 [expr {1 - [lindex $domain 1]}]
    }
    dict set domain_of $inst $domain
    lappend flops $inst
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan: only $flop_count scan flops"
}

set domain_sizes [dict create]
foreach inst $flops {
    dict incr domain_sizes [dict get $domain_of $inst]
}
set main_domain ""
dict for {domain size} $domain_sizes {
    puts "scan domain $domain: $size flops"
    if {$main_domain eq "" || $size > [dict get $domain_sizes $main_domain]} {
        set main_domain $domain
    }
}

# CHAIN LENGTHS
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$flop_count / $chain_count + ($k < $flop_count % $chain_count ? 1 : 0)}]
}

# STRIPES
# Main-domain flops run by x, with the other domains' flops as one block at
# their median x. The sequence is cut into the chains, so each other domain is
# entered and left once per chain that holds it, through lockup latches.
set main_flops {}
set other_flops {}
foreach inst $flops {
    if {[dict get $domain_of $inst] eq $main_domain} {
        lappend main_flops [list $inst {*}[centre $inst] main]
    } else {
        lappend other_flops [list $inst {*}[centre $inst] other]
    }
}
set main_flops [lsort -integer -index 1 $main_flops]

# Serpentine over bins of 20 um in y, up or down, so neighbours in a chain
# stand close together.
proc serpentine {items upward} {
    global bin_height
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set bin [expr {$y / $bin_height}]
        set along [expr {$bin % 2 ? -$x : $x}]
        lappend keyed [list $item $bin $along]
    }
    set order [lsort -integer -index 2 $keyed]
    set order [lsort -integer -index 1 [expr {$upward ? "-increasing" : "-decreasing"}] $order]
    return [lmap entry $order {lindex $entry 0}]
}

set sequence $main_flops
if {[llength $other_flops] > 0} {
    set other_x [lsort -integer [lmap item $other_flops {lindex $item 1}]]
    set median_x [lindex $other_x [expr {[llength $other_x] / 2}]]
    set split [llength $main_flops]
    for {set i 0} {$i < [llength $main_flops]} {incr i} {
        if {[lindex $main_flops $i 1] >= $median_x} {
            set split $i
            break
        }
    }
    set block_order {}
    foreach domain [lsort -unique [lmap inst [lmap item $other_flops {lindex $item 0}] {dict get $domain_of $inst}]] {
        set group {}
        foreach item $other_flops {
            if {[dict get $domain_of [lindex $item 0]] eq $domain} {
                lappend group $item
            }
        }
        lappend block_order {*}[serpentine $group 1]
    }
    set sequence [concat [lrange $main_flops 0 [expr {$split - 1}]] $block_order [lrange $main_flops $split end]]
}

set chains {}
set first 0
for {set k 0} {$k < $chain_count} {incr k} {
    set piece [lrange $sequence $first [expr {$first + [lindex $lengths $k] - 1}]]
    set first [expr {$first + [lindex $lengths $k]}]
    set stripe {}
    set others {}
    foreach item $piece {
        if {[lindex $item 3] eq "main"} {
            lappend stripe $item
        } else {
            lappend others $item
        }
    }

    # up the west half of the stripe, through the other domains, down the east half
    set half [expr {[llength $stripe] / 2}]
    set order [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1]
    lappend order {*}$others
    lappend order {*}[serpentine [lrange $stripe $half end] 0]
    lappend chains [lmap item $order {lindex $item 0}]
}

# SYNCHRONIZER ENDS
# A chain must not end on the first stage of a synchronizer, whose output
# would then reach scan_out directly. Such an end trades places with the
# nearest earlier flop of its own domain that is not one.
proc is_sync_first {inst} {
    return [regexp {(^|\.)[^.]*sync[^.]*\.stage1([\[$]|$)} [$inst getName]]
}
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set last [lindex $chain end]
    if {![is_sync_first $last]} {
        continue
    }
    set swapped 0
    for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
        set other [lindex $chain $i]
        if {![is_sync_first $other] && [dict get $domain_of $other] eq [dict get $domain_of $last]} {
            lset chain $i $last
            lset chain end $other
            set swapped 1
            break
        }
    }
    if {!$swapped} {
        error "scan: chain $k can only end on [$last getName]"
    }
    lset chains $k $chain
}

# STITCHING
proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_q_[$inst getId]]
        $iterm connect $net
    }
    return $net
}

proc place_new {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Port buffers go just inside the core above their pin.
proc place_at_port {inst bterm} {
    global block units
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set y [expr {max([$box yMax], [[$block getCoreArea] yMin]) + round(5.0 * $units)}]
    place_new $inst [$box xMin] $y
}

set lockups 0
set report [open $stage_dir/chains.rpt w]
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]

    # scan_in buffer beside the pin
    set in_bterm [$block findBTerm "scan_in\[$k\]"]
    set out_bterm [$block findBTerm "scan_out\[$k\]"]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
        error "scan: ports scan_in\[$k\] and scan_out\[$k\] are missing"
    }
    set in_buffer [odb::dbInst_create $block $port_buffer_master scan_in_buffer_$k]
    [$in_buffer findITerm A] connect [$in_bterm getNet]
    set net [odb::dbNet_create $block scan_in_net_$k]
    [$in_buffer findITerm X] connect $net
    place_at_port $in_buffer $in_bterm

    puts $report "chain $k length [llength $chain] scan_in\[$k\] scan_out\[$k\]"
    set position 0
    set previous ""
    foreach inst $chain {
        if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $inst]} {
            # Lockup latch, open while the launching clock is low (high for a
            # falling-edge launch), so the capture side gets half a cycle of hold.
            set launch_low [expr {[lindex [dict get $domain_of $previous] 1] == 0}]
            set latch [odb::dbInst_create $block [expr {$launch_low ? $lockup_master : $lockup_master_high}] scan_lockup_${k}_$lockups]
            [$latch findITerm D] connect $net
            [$latch findITerm [expr {$launch_low ? "GATE_N" : "GATE"}]] connect [[clock_iterm $previous] getNet]
            set net [odb::dbNet_create $block scan_lockup_net_${k}_$lockups]
            [$latch findITerm Q] connect $net
            lassign [centre $previous] x0 y0
            lassign [centre $inst] x1 y1
            place_new $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            puts $report "  lockup [$latch getName] [dict get $domain_of $previous] -> [dict get $domain_of $inst]"
            incr lockups
        }
        set scan_input [$inst findITerm SCD]
        $scan_input disconnect
        $scan_input connect $net
        puts $report "  $position [$inst getName] [lindex [dict get $domain_of $inst] 0]"
        set net [output_net $inst]
        set previous $inst
        incr position
    }

    # scan_out: the RTL ties the port low, so the tie goes and a buffer from
    # the last flop drives the port instead.
    set old_net [$out_bterm getNet]
    set port_net [odb::dbNet_create $block scan_out_net_$k]
    $out_bterm disconnect
    $out_bterm connect $port_net
    foreach iterm [$old_net getITerms] {
        set tie [$iterm getInst]
        if {[string match *conb* [[$tie getMaster] getName]] && [$iterm isOutputSignal]} {
            $iterm disconnect
            set used 0
            foreach other [$tie getITerms] {
                if {[$other getNet] ne "NULL" && [[$other getMTerm] getSigType] eq "SIGNAL"} {
                    set used 1
                }
            }
            if {!$used} {
                odb::dbInst_destroy $tie
            }
        }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    set out_buffer [odb::dbInst_create $block $port_buffer_master scan_out_buffer_$k]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm X] connect $port_net
    place_at_port $out_buffer $out_bterm
}
close $report
puts "scan: $flop_count flops in $chain_count chains of [lindex $lengths end] to [lindex $lengths 0], $lockups lockup latches"

# SUPPLIES AND LEGALIZATION
global_connect
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# REPAIR
# The enable tree and the long port nets are buffered here.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}

# REPORTS
estimate_parasitics -placement
tee -file $stage_dir/timing.rpt {report_wns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_tns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_check_types -max_slew -max_capacitance -max_fanout -violators}

write_db $stage_dir/dfb.odb
write_verilog $stage_dir/dfb.v
