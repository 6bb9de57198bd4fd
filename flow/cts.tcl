set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings.tcl
source $root_dir/constraints/grade.tcl
set_thread_count $::env(THREADS)

# Scan enable and test mode stay free, so their nets are buffered and shift
# paths get hold repair.
set flow_test_free 1
set stage_dir $build_dir/cts
file mkdir $stage_dir

# CORNERS
# Setup is repaired at the slow corner and hold at both. The grade derates
# are the slow corner's and hold for both, which is pessimistic for fast hold.
set fast_lib [string map {ss_100C_1v60 ff_n40C_1v95} $slow_lib]
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

read_db $build_dir/scan/dfb.odb
set block [ord::get_db_block]
foreach pattern $dont_use_cells {
    set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
}

read_sdc $root_dir/constraints/dfb_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TRUNK
# The core clock enters at the south edge, climbs the centre gap into the
# band and feeds the spine, which runs below the scratch macro and feeds a
# rib tap about every 300 um. Each spine section serves two ribs and has its
# own clkbuf_16 at the centre. Three drivers in parallel on one net left a
# 0.79 ns slew at the far taps, because the timer gives each load the slew of
# one driver into the whole net.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set rib_pitch 300.0
set ribs_per_section 2

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_gate {inst} {
    return [string match *clkp* [[$inst getMaster] getName]]
}

# band between the macro rows, below the scratch macro
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set scratch_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle_y} {
        set south_top [expr {max($south_top, [$box yMax])}]
    } elseif {[$box yMin] < $middle_y} {
        set scratch_bottom [expr {min($scratch_bottom, [$box yMin])}]
    }
}
set spine_y [expr {($south_top + $scratch_bottom) / 2}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set step [expr {round(15.0 * $units)}]

# trunk buffer at the band's entrance
set root_net [[$block findBTerm clk] getNet]
set trunk [odb::dbInst_create $block $clock_buffer clk_trunk]
place_cell $trunk $centre_x [expr {$south_top + $step}]
[$trunk findITerm A] connect $root_net
set trunk_net [new_net clk_trunk_net]
[$trunk findITerm X] connect $trunk_net

# rib taps, then the spine sections from the centre outwards
set core_width [expr {[$core xMax] - [$core xMin]}]
set rib_count [expr {max(2, round($core_width / ($rib_pitch * $units)))}]
set tap_nets {}
set tap_x {}
set side_taps {west {} east {}}
for {set i 0} {$i < $rib_count} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $rib_count)}]
    set tap [odb::dbInst_create $block $clock_buffer clk_rib_$i]
    place_cell $tap $x $spine_y
    set net [new_net clk_rib_$i]
    [$tap findITerm X] connect $net
    lappend tap_nets $net
    lappend tap_x $x
    dict lappend side_taps [expr {$x < $centre_x ? "west" : "east"}] [list [expr {abs($x - $centre_x)}] $tap]
}
set section_count 0
foreach side {west east} sign {-1 1} {
    set taps [lsort -real -index 0 [dict get $side_taps $side]]
    for {set first 0} {$first < [llength $taps]} {incr first $ribs_per_section} {
        set index [expr {$first / $ribs_per_section}]
        set driver [odb::dbInst_create $block $clock_buffer clk_spine_${side}_$index]
        place_cell $driver [expr {$centre_x + $sign * ($index + 1) * $step}] $spine_y
        [$driver findITerm A] connect $trunk_net
        set net [new_net clk_spine_${side}_$index]
        [$driver findITerm X] connect $net
        foreach entry [lrange $taps $first [expr {$first + $ribs_per_section - 1}]] {
            [[lindex $entry 1] findITerm A] connect $net
        }
        incr section_count
    }
}

proc nearest_rib {x} {
    global tap_x
    set best 0
    for {set i 1} {$i < [llength $tap_x]} {incr i} {
        if {abs([lindex $tap_x $i] - $x) < abs([lindex $tap_x $best] - $x)} {
            set best $i
        }
    }
    return $best
}

# CLOCK GATES
# A gate drives at most 24 registers within about 400 um, from their
# centroid, and gets no tree of its own. The placer spread the solver's
# register-file words over up to 950 x 250 um, so one gate for a word needed
# two buffer levels below it, and its own enable check counted those levels
# as skew. Clones share the original's clock, enable and test enable nets.
set clone_size 24
set clone_span [expr {400.0 * $units}]

proc split_group {pins} {
    global clone_size clone_span
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || ([llength $pins] <= $clone_size && $width + $height <= $clone_span)} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
        [split_group [lrange $sorted $half end]]]
}

proc place_at_centroid {inst pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        incr sum_x [lindex $pin 1]
        incr sum_y [lindex $pin 2]
    }
    place_cell $inst [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
}

set gates [lmap inst [$block getInsts] {expr {[is_gate $inst] ? $inst : [continue]}}]
set gate_count [llength $gates]
set clone_count 0
foreach inst $gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set pins {}
    set nested 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [centre_of [$iterm getInst]] x y
            lappend pins [list $iterm $x $y]
            if {[is_gate [$iterm getInst]]} {
                set nested 1
            }
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    if {$nested} {
        place_at_centroid $inst $pins
        continue
    }
    set groups [split_group $pins]
    place_at_centroid $inst [lindex $groups 0]
    set index 0
    foreach group [lrange $groups 1 end] {
        incr index
        set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$index"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
            }
        }
        set net [new_net "[$gated_net getName]_clone$index"]
        [$clone findITerm GCLK] connect $net
        foreach pin $group {
            set iterm [lindex $pin 0]
            $iterm disconnect
            $iterm connect $net
        }
        place_at_centroid $clone $group
        incr clone_count
    }
}

# Every sink of the clock port moves to the tap nearest in x. An SRAM clock
# pin gets a clkbuf_16 of its own beside the tap, because the pins on the
# outer strips made every rib tree reach 900 um north and south of the spine.
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $trunk} {
        lappend sinks $iterm
    }
}
set macro_count 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [centre_of $inst] x y
    set rib [nearest_rib $x]
    $iterm disconnect
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set driver [odb::dbInst_create $block $clock_buffer clk_macro_$macro_count]
        place_cell $driver [$box xMin] $spine_y
        [$driver findITerm A] connect [lindex $tap_nets $rib]
        set net [new_net clk_macro_$macro_count]
        [$driver findITerm X] connect $net
        $iterm connect $net
        incr macro_count
    } else {
        $iterm connect [lindex $tap_nets $rib]
    }
}
puts "clock trunk: $rib_count ribs in $section_count spine sections, [llength $sinks] sinks, $macro_count macro pin drivers, $gate_count gates and $clone_count clones"
detailed_placement

# CLOCK TREE
# The builder makes the leaves under each tap and under each gate that
# still drives more than a clone's share, and the whole ring clock tree. Its own rule is left off and the double-width rule goes onto the
# trunk nets afterwards, because repair after the tree stops on the builder's
# rule (ODB-0445).
# A gated clock gets a tree only if it is listed. The names go as one plain
# string, because a Tcl list would escape their brackets a second time.
set leaf_roots [lmap net $tap_nets {$net getName}]
lappend leaf_roots [[[$block findBTerm ring_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {[is_gate $inst]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] > $clone_size + 1} {
            lappend leaf_roots [$net getName]
        }
    }
}
clock_tree_synthesis \
    -clk_nets [join $leaf_roots " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -macro_clustering_size 10 \
    -macro_clustering_max_diameter 150 \
    -repair_clock_nets \
    -apply_ndr none

# BALANCE
# The builder balances a gate's clock pin against the free registers beside
# it, never the registers behind the gate, so gated registers came out 1 to
# 3 ns after free ones. Sinks are grouped here by the point where delay can
# be added without moving another group: a gate's clock pin, or the top of a
# subtree that reaches no gate. Gated groups are delayed to the latest gated
# group. Free registers and macro pins are aimed half a gate delay earlier,
# because they both launch into gate enables and capture from gated
# registers. Delay is added as chains of clkbuf_4 cells, in two passes to
# the targets of the first, since the pads' own load moves the latest group
# by about 0.1 ns.
set pad_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4]
set pad_delay 0.24
set pad_count 0
set targets {}

proc is_own_trunk {inst} {
    set name [$inst getName]
    return [expr {$name eq "clk_trunk" || [string match clk_spine_* $name] || [string match clk_rib_* $name] || [string match clk_macro_* $name]}]
}

proc mark_gate_feeds {} {
    global block gate_feeds
    set gate_feeds {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && ![dict exists $gate_feeds $net]} {
            dict set gate_feeds $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_own_trunk [$driver getInst]] || [is_gate [$driver getInst]]} {
                break
            }
            set net [[[$driver getInst] findITerm A] getNet]
        }
    }
}

proc group_head {iterm} {
    global gate_feeds
    set head $iterm
    set net [$iterm getNet]
    while {1} {
        if {[dict exists $gate_feeds $net]} {
            return $head
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return $head
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return [$inst findITerm CLK]
        }
        if {[is_own_trunk $inst]} {
            return $head
        }
        set head [$inst findITerm A]
        set net [$head getNet]
    }
}

proc insert_pad {head} {
    global block pad_master pad_count
    set box [$head getBBox]
    set buffer [odb::dbInst_create $block $pad_master clk_pad_$pad_count]
    place_cell $buffer [$box xMin] [$box yMin]
    set net [new_net clk_pad_net_$pad_count]
    incr pad_count
    set upper [$head getNet]
    $head disconnect
    [$buffer findITerm A] connect $upper
    [$buffer findITerm X] connect $net
    $head connect $net
}

proc rib_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match clk_rib_* [$inst getName]]} {
            return $inst
        }
        if {[$inst getName] eq "clk_trunk" || [string match clk_spine_* [$inst getName]]} {
            return ""
        }
        set net [[$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc pad_early_groups {clock_name} {
    global pad_delay targets
    mark_gate_feeds
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [is_gate [$iterm getInst]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || abs($late) > 1e6} {
            continue
        }
        dict lappend arrivals [group_head $iterm] $late
    }

    # gate delay from each gate's clock pin to its registers
    set gated {}
    set free {}
    set gate_delays {}
    dict for {head values} $arrivals {
        set average [mean $values]
        if {[is_gate [$head getInst]]} {
            dict set gated $head $average
            set pin [get_pins "[[$head getInst] getName]/CLK"]
            lappend gate_delays [expr {$average - [get_property $pin arrival_max_rise]}]
        } else {
            dict set free $head $average
        }
    }
    if {![dict exists $targets $clock_name]} {
        set gate_delay [mean $gate_delays]
        set latest [tcl::mathfunc::max {*}[dict values $gated]]
        dict set targets $clock_name [list $latest [expr {$latest - $gate_delay / 2}]]
    }
    lassign [dict get $targets $clock_name] gated_target free_target

    set counts {}
    foreach {groups target} [list $gated $gated_target $free $free_target] {
        dict for {head average} $groups {
            dict set counts $head [expr {max(0, int(($target - $average) / $pad_delay + 0.5))}]
        }
    }

    # Delay that every group of a rib needs goes in front of the rib's tap,
    # so that it is shared and adds no derated path below the tap.
    set rib_counts {}
    dict for {head count} $counts {
        set tap [rib_of $head]
        if {$tap ne ""} {
            dict set rib_counts $tap [expr {[dict exists $rib_counts $tap] ? min($count, [dict get $rib_counts $tap]) : $count}]
        }
    }
    set added 0
    dict for {tap count} $rib_counts {
        for {set i 0} {$i < $count} {incr i} {
            insert_pad [$tap findITerm A]
            incr added
        }
    }
    dict for {head count} $counts {
        set tap [rib_of $head]
        if {$tap ne ""} {
            incr count -[dict get $rib_counts $tap]
        }
        for {set i 0} {$i < $count} {incr i} {
            insert_pad $head
            incr added
        }
    }
    puts [format "balance %s: %d gated and %d free groups, gate delay %.3f ns, targets %.3f and %.3f ns, %d buffers added" \
        $clock_name [dict size $gated] [dict size $free] [mean $gate_delays] $gated_target $free_target $added]
}

foreach pass {1 2} {
    estimate_parasitics -placement
    foreach clock_name {clk ring_clk} {
        pad_early_groups $clock_name
    }
}


# TRUNK RULE
# Every clock net above the last buffer level: driven by an input port, a
# clock buffer or a clock gate, and driving at least one further clock buffer
# or gate.
proc is_clock_stage {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkp* $master]}]
}

proc trunk_nets {block} {
    set trunks {}
    foreach net [$block getNets] {
        set driven 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driven 1
            }
        }
        set drives_stage 0
        foreach iterm [$net getITerms] {
            if {![is_clock_stage [$iterm getInst]]} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                set driven 1
            } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
                set drives_stage 1
            }
        }
        if {$driven && $drives_stage} {
            lappend trunks $net
        }
    }
    return $trunks
}

set ndr [grade::create_clock_ndr]
set trunk_count 0
foreach net [trunk_nets $block] {
    assign_ndr -ndr $ndr -net [$net getName]
    incr trunk_count
}
puts "clock trunk nets with rule $ndr: $trunk_count"

# TIMING AFTER THE TREE
# Port budgets follow the built tree, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $root_dir/constraints/dfb_func.sdc
estimate_parasitics -placement
tee -file $stage_dir/skew_before_repair.rpt {report_clock_skew -setup -digits 3}

repair_design
repair_timing -setup -setup_margin 0.05 -repair_tns 20 -max_passes 5
repair_timing -hold -hold_margin 0.1 -allow_setup_violations

# LEGALIZATION
detailed_placement
optimize_mirroring
global_connect
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}

# REPORTS
estimate_parasitics -placement
tee -file $stage_dir/timing.rpt {report_clock_skew -setup -digits 3}
tee -append -file $stage_dir/timing.rpt {report_clock_skew -hold -digits 3}
tee -append -file $stage_dir/timing.rpt {report_clock_latency -digits 3}
tee -append -file $stage_dir/timing.rpt {report_wns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_tns -digits 3}
tee -append -file $stage_dir/timing.rpt {report_worst_slack -min -digits 3}
tee -append -file $stage_dir/timing.rpt {report_check_types -max_slew -max_capacitance -violators}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay max -group_path_count 5 -digits 3}
tee -append -file $stage_dir/timing.rpt {report_checks -path_delay min -group_path_count 5 -digits 3}

write_db $stage_dir/dfb.odb
