source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Scan enable and test mode stay free, so their nets are buffered and shift
# paths get hold repair.
set flow_test_free 1
open_stage cts

# CORNERS
# Setup is repaired at the slow corner and hold at both. The grade derates
# are the slow corner's and hold for both, which is pessimistic for fast hold.
define_corners slow fast
read_liberty -corner slow $slow_lib
read_liberty -corner fast $fast_lib
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

read_stage_db scan/dfb.odb

read_sdc $root_dir/constraints/dfb_func.sdc
kit_rc
set_routing_layers -signal met1-$signal_top_layer -clock met3-$signal_top_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# HELPERS
source $flow_dir/clock_balance.tcl

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins are {iterm x y}. Halves the set across its longer side until each
# part has at most size pins and a width plus height of at most span.
proc split_group {pins size span} {
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] < 2 || ([llength $pins] <= $size && $width + $height <= $span)} {
        return [list $pins]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_group [lrange $sorted $half end] $size $span]]
}

# cuts pins by height into groups of equal count, none over size
proc cut_by_height {pins size} {
    set count [expr {([llength $pins] + $size - 1) / $size}]
    set sorted [lsort -integer -index 2 $pins]
    set groups {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * [llength $sorted] / $count}]
        set last [expr {($k + 1) * [llength $sorted] / $count - 1}]
        lappend groups [lrange $sorted $first $last]
    }
    return $groups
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

proc move_pins {pins net} {
    foreach pin $pins {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
    }
}

proc input_pins {net skip} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $skip [$iterm getInst]] < 0} {
            lassign [centre_of [$iterm getInst]] x y
            lappend pins [list $iterm $x $y]
        }
    }
    return $pins
}

# BAND
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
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

# CLOCK TRUNK
# One trunk driver for each half of the spine, side by side at the port
set root_net [[$block findBTerm clk] getNet]
set trunks {}
foreach side {west east} sign {-1 1} {
    set trunk [new_driver clkbuf_16 clk_trunk_$side]
    place_cell $trunk [expr {$centre_x + $sign * $step}] [expr {$south_top + $step}]
    [$trunk findITerm A] connect $root_net
    dict set trunks $side $trunk
}

# SPINE
# One section per rib, driven from its half's trunk and placed 0.4 of the
# way out to its rib. With one trunk driver and the sections a fifth of the
# way out, the trunk net carried 0.26 pF and the outer sections 0.28 pF, and
# the farthest taps came 0.2 ns later (trials on route-9's scan database,
# with the rib repeaters: clk target 3.423 ns there, 3.272 ns here, where
# the trunk nets carry 0.19 and 0.21 pF and no section over 0.23 pF).
set rib_pitch 300.0
set core_width [expr {[$core xMax] - [$core xMin]}]
set rib_count [expr {max(2, round($core_width / ($rib_pitch * $units)))}]
set section_reach 0.4
set rib_x {}
set section_nets {}
set west 0
set east 0
for {set i 0} {$i < $rib_count} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $rib_count)}]
    lappend rib_x $x
    if {$x < $centre_x} {
        set side west
        set section [new_driver clkbuf_16 clk_spine_west_[incr west]]
        set offset [expr {-$west * $step}]
    } else {
        set side east
        set section [new_driver clkbuf_16 clk_spine_east_[incr east]]
        set offset [expr {$east * $step}]
    }
    place_cell $section [expr {round($centre_x + $offset + $section_reach * ($x - $centre_x))}] $spine_y
    [$section findITerm A] connect [output_net [dict get $trunks $side]]
    lappend section_nets [output_net $section]
}

proc nearest_rib {x} {
    global rib_x
    set best 0
    for {set i 1} {$i < [llength $rib_x]} {incr i} {
        if {abs([lindex $rib_x $i] - $x) < abs([lindex $rib_x $best] - $x)} {
            set best $i
        }
    }
    return $best
}

# CLOCK GATES
# A gate drives at most 8 registers within 100 um, from their centroid. The
# gate delay lies below the enable check's capture pin, so all of it counts
# as skew: with 24 registers over 400 um it was 0.66 ns, here it is 0.41 ns
# on average and 0.56 ns at most. Clones share the original's clock, enable
# and test enable nets.
set clone_size 8
set clone_span [expr {100.0 * $units}]
set gate_count 0
set clone_count 0
foreach inst [$block getInsts] {
    if {![is_gate $inst]} {
        continue
    }
    incr gate_count
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set pins [input_pins $gated_net $inst]
    if {[llength $pins] == 0} {
        continue
    }
    if {[lsearch -exact [lmap pin $pins {is_gate [[lindex $pin 0] getInst]}] 1] >= 0} {
        place_at_centroid $inst $pins
        continue
    }
    set groups [split_group $pins $clone_size $clone_span]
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
        move_pins $group $net
        place_at_centroid $clone $group
        incr clone_count
    }
}

# FREE REGISTERS
# Registers without a gate sit behind a clkbuf_4 in clusters like the
# clones', so that every register is one cell below the taps. A clkbuf_2
# left 22 of the ring_out registers at 176 ps of clock slew at the typical
# corner (route-5), against sign-off's 150 ps.
set free_count 0
foreach port {clk ring_clk} {
    set net [[$block findBTerm $port] getNet]
    set pins {}
    foreach pin [input_pins $net [dict values $trunks]] {
        set inst [[lindex $pin 0] getInst]
        if {![is_gate $inst] && ![[$inst getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    foreach group [split_group $pins $clone_size $clone_span] {
        set buffer [new_driver clkbuf_4 clk_free_$free_count]
        move_pins $group [output_net $buffer]
        [$buffer findITerm A] connect $net
        place_at_centroid $buffer $group
        incr free_count
    }
}

# SRAM CLOCK PINS
set macro_count 0
foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    set box [$iterm getBBox]
    set driver [new_driver clkbuf_4 clk_macro_$macro_count]
    set y [expr {[$box yMin] < $spine_y ? [$box yMax] + $step / 3 : [$box yMin] - $step / 3}]
    place_cell $driver [$box xMin] $y
    $iterm disconnect
    $iterm connect [output_net $driver]
    [$driver findITerm A] connect $root_net
    incr macro_count
}

# RIBS AND TAPS
# A rib's gates and buffers are cut by height into taps of 12, split again
# where a tap would reach over 300 um, and the taps into groups of four, each
# fed by a rib driver on the spine. The tree builder was tried under each rib
# instead: it made two to four levels of uneven load, up to 0.44 pF on one
# clkbuf_16, and 0.9 ns more insertion than these taps.
set tap_size 12
set tap_span [expr {300.0 * $units}]
set taps_per_driver 4
set rib_pins {}
set sink_count 0
foreach pin [input_pins $root_net [dict values $trunks]] {
    dict lappend rib_pins [nearest_rib [lindex $pin 1]] $pin
    incr sink_count
}
set tap_count 0
set rib_drivers {}
dict for {rib pins} $rib_pins {
    set groups {}
    foreach piece [cut_by_height $pins $tap_size] {
        lappend groups {*}[split_group $piece $tap_size $tap_span]
    }
    set taps {}
    foreach group $groups {
        set tap [new_driver clkbuf_16 clk_tap_$tap_count]
        move_pins $group [output_net $tap]
        place_at_centroid $tap $group
        lassign [centre_of $tap] x y
        lappend taps [list [$tap findITerm A] $x $y]
        incr tap_count
    }
    set index 0
    foreach group [cut_by_height $taps $taps_per_driver] {
        set driver [new_driver clkbuf_16 clk_rib_${rib}_$index]
        foreach tap $group {
            [lindex $tap 0] connect [output_net $driver]
        }
        [$driver findITerm A] connect [lindex $section_nets $rib]
        place_cell $driver [lindex $rib_x $rib] [expr {$spine_y + (2 * $index - 1) * $step / 3}]
        incr index
        lappend rib_drivers $driver
    }
}

# RIB REPEATERS
# A rib net over 0.17 pF on placement parasitics gets a clkbuf_16 halfway to
# its taps' centre, which drives every tap, so that the balance below and the
# ECO stage's balance see it. Route-9's rib nets routed to 1.0 to 1.75 times
# this estimate (the most under the die centre), seven of them went over the
# 0.5 ns clock slew limit, and the ECO stage's repeaters on them left their
# taps 0.3 to 0.6 ns after every other group, where no pad could be taken out.
# The estimate leaves out the wires of ideal clocks.
#
# A rib net whose way from its driver up or down the rib to its taps' centre
# crosses a macro from edge to edge always gets the repeater, and the way goes round the
# macro: across to 20 um outside its edge on the side of the shorter way
# (the edges in turn where the two ways differ by less than 20 um), along
# that edge, and across to the taps' centre. The repeater stands halfway
# along it. On route-24 the nine rib 5 nets that
# cross the scratch macro had their repeaters, or their taps, just beyond it,
# in the band between the macro and the north row, whose met3 and met4 carry
# the SRAM pins' wires. Global routing took them round the macro rows: met3 and
# met4 guide runs of 1,208 to 3,498 um for 470 to 597 um between the pins
# (route-24's global-route stage), routed 1,191 to
# 3,488 um long (97% on the rule for clk_rib_5_5_net), and 1.16 ns of slew at
# clk_rib_5_5_far/A. Round the macro, each of the two nets has half the
# way. In a trial on route-24's scan database the longest met3 and met4
# guide runs of those nets came to 2,167 um where a group's taps' centre lay
# within the macro's height (clk_rib_5_1, three taps below the macro and
# one above).
#
# So a group whose taps lie on both sides of a macro that its rib crosses
# gets two repeaters, one for the taps beyond the macro, placed round it as
# above, and one for the rest, placed halfway to their centre; the rib
# driver drives both, and every tap of the group stays one repeater below
# it. Route-25 had one repeater for each such group, halfway to the centre
# of all its taps: the weight0 group clk_rib_6_10 (two taps below the macro
# and two above) routed to 0.261 pF on its repeater's net, and its taps
# above the macro read 0.5095 ns at the slow corner, the only clock pins
# over 0.5 ns; the six other groups of that kind came to 0.12 to 0.24 pF.
# The taps are legalized first, so that the test reads where each one
# stands: a tap placed at its registers' centroid can lie on a macro and
# move past its edge (in a trial of this rule on taps not yet legalized,
# a clk_rib_7_6 tap that stood 11 um above weight0 once legalized was
# counted on the near side, and the groups of clk_rib_7_0 and clk_rib_10_0,
# each with a tap below the south macro row, were not split).
#
# The side of the shorter way sends each net into the band above scratch
# from the end nearer its taps. With the sides taken in turn wherever the
# rib ran within a quarter of the macro's width of its middle, as on
# route-25, the global-route trials of the split on route-25's scan
# database had nets cross that band from end to end, and global routing
# took some of them round a north macro: clk_rib_5_1's one tap beyond
# scratch, 19 um above its north edge and east of the rib, reached from
# the west side, had guides of 2,912 um on met3 and met4 round cov1; with
# that group's side chosen by the shorter way, clk_rib_5_3_far_net and
# clk_rib_5_5_far_net, whose taps lie west of the rib and whose repeaters
# stood east of scratch, had 2,891 and 2,836 um round weight0.
detailed_placement
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
proc crossed_macro {x y0 y1} {
    global macro_boxes
    set low [expr {min($y0, $y1)}]
    set high [expr {max($y0, $y1)}]
    foreach box $macro_boxes {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$x > $box_x0 && $x < $box_x1 && $low < $box_y0 && $high > $box_y1} {
            return $box
        }
    }
    return {}
}
set macro_side_gap [expr {round(($macro_halo + 10.0) * $units)}]
set side_turn 0
set side_tie [expr {round(20.0 * $units)}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set rib_repeater_cap 0.17e-12
set rib_repeater_count 0
set crossing_count 0
set split_count 0
foreach driver $rib_drivers {
    set net [output_net $driver]
    set taps [input_pins $net ""]
    lassign [centre_of $driver] x y
    set beyond {}
    set short {}
    foreach tap $taps {
        if {[llength [crossed_macro $x $y [lindex $tap 2]]] > 0} {
            lappend beyond $tap
        } else {
            lappend short $tap
        }
    }
    if {[llength $beyond] > 0 && [llength $short] > 0} {
        set parts [list [list $short _near] [list $beyond _far]]
        incr split_count
    } else {
        set parts [list [list $taps _far]]
    }
    foreach part $parts {
        lassign $part taps suffix
        set sum_y 0
        foreach tap $taps {
            incr sum_y [lindex $tap 2]
        }
        set taps_y [expr {$sum_y / [llength $taps]}]
        set crossed [crossed_macro $x $y $taps_y]
        if {[llength $parts] == 1 && [llength $crossed] == 0
            && [[get_nets [$net getName]] capacitance [sta::cmd_scene] max] < $rib_repeater_cap} {
            continue
        }
        set repeater [new_driver clkbuf_16 "[$driver getName]$suffix"]
        move_pins $taps [output_net $repeater]
        [$repeater findITerm A] connect $net
        if {[llength $crossed] == 0} {
            place_cell $repeater $x [expr {($y + $taps_y) / 2}]
        } else {
            lassign $crossed box_x0 box_y0 box_x1 box_y1
            set sum_x 0
            foreach tap $taps {
                incr sum_x [lindex $tap 1]
            }
            set taps_x [expr {$sum_x / [llength $taps]}]
            set west [expr {$x - $box_x0 + abs($taps_x - $box_x0)}]
            set east [expr {$box_x1 - $x + abs($box_x1 - $taps_x)}]
            if {abs($west - $east) < $side_tie} {
                set to_west [expr {$side_turn % 2 == 0}]
                incr side_turn
            } else {
                set to_west [expr {$west < $east}]
            }
            set side_x [expr {$to_west ? $box_x0 - $macro_side_gap - [[$repeater getMaster] getWidth] : $box_x1 + $macro_side_gap}]
            # Halfway along the way: across to the side, along it, and across
            # to the taps' centre
            set across [expr {abs($side_x - $x)}]
            set along [expr {abs($taps_y - $y)}]
            set half [expr {($across + $along + abs($taps_x - $side_x)) / 2}]
            set up [expr {$taps_y >= $y ? 1 : -1}]
            if {$half <= $across} {
                place_cell $repeater [expr {$x + ($side_x >= $x ? 1 : -1) * $half}] $y
            } elseif {$half <= $across + $along} {
                place_cell $repeater $side_x [expr {$y + $up * ($half - $across)}]
            } else {
                place_cell $repeater [expr {$side_x + ($taps_x >= $side_x ? 1 : -1) * ($half - $across - $along)}] $taps_y
            }
            incr crossing_count
        }
        incr rib_repeater_count
    }
}
puts "rib repeaters beside a macro that the rib crosses: $crossing_count; groups with taps on both sides of such a macro: $split_count"
puts "clock trunk: $rib_count spine sections, [llength $rib_drivers] rib drivers and $rib_repeater_count rib repeaters, $tap_count taps over $sink_count sinks; $gate_count gates and $clone_count clones, $free_count free register buffers, $macro_count SRAM pin drivers"

# RING CLOCK
# The builder roots its tree at the sinks' centre, which left a 0.56 ns slew
# on the port net, so the port first drives a clkbuf_16 beside it.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_box [[lindex [[$block findBTerm ring_clk] getBPins] 0] getBBox]
set ring_trunk [new_driver clkbuf_16 ring_clk_trunk]
place_cell $ring_trunk [$ring_box xMin] [expr {[$ring_box yMin] - 2 * $step}]
foreach pin [input_pins $ring_net ""] {
    move_pins [list $pin] [output_net $ring_trunk]
}
[$ring_trunk findITerm A] connect $ring_net
detailed_placement

clock_tree_synthesis \
    -clk_nets [[output_net $ring_trunk] getName] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -macro_clustering_size 10 \
    -macro_clustering_max_diameter 150 \
    -repair_clock_nets \
    -apply_ndr none

# BALANCE
# Sinks are grouped by the point where delay can be added without moving
# another group: a gate's clock pin, or the top of a subtree that reaches no
# gate. Gated groups are delayed to a common target, the others half a gate
# delay earlier: free registers, SRAM pins, and gated groups with a register
# in the fan-in of a gate enable. Every enable check sees the whole gate
# delay as skew, and a source that clocks early takes part of it back.
# Delay is added as chains of clkbuf_4, in two passes to the targets of the
# first, since the pads' own load moves the groups.
#
# On clk the target is the 95th percentile of the gated groups, and a pad is
# added only for 70% of a step or more. The 99th percentile added 1,960 pads
# and 0.03 ns of skew, the 85th left too many late groups and 0.12 ns more.
set pad_delay 0.24
set targets {}
set sources {}

# Clones share their enable net, so one look-up per net covers them all.
proc find_enable_sources {} {
    global block sources
    set nets {}
    foreach inst [$block getInsts] {
        if {![is_gate $inst]} {
            continue
        }
        set net [[$inst findITerm GATE] getNet]
        if {$net eq "NULL" || [dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        foreach cell [get_fanin -to [get_pins "[$inst getName]/GATE"] -startpoints_only -only_cells -flat] {
            dict set sources [get_full_name $cell] 1
        }
    }
    puts "enable sources: [dict size $sources] registers"
}

proc pad_early_groups {clock_name quantile rounding} {
    global pad_delay targets sources
    mark_gate_feeds
    set arrivals {}
    set source_heads {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [is_gate [$iterm getInst]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || abs($late) > 1e6} {
            continue
        }
        set head [group_head $iterm]
        dict lappend arrivals $head $late
        if {[dict exists $sources [get_full_name [get_cells -of_objects $pin]]]} {
            dict set source_heads $head 1
        }
    }

    # gate delay from each gate's clock pin to its registers
    set gated {}
    set early {}
    set gate_delays {}
    dict for {head values} $arrivals {
        set average [mean $values]
        if {![is_gate [$head getInst]]} {
            dict set early $head $average
            continue
        }
        set pin [get_pins "[[$head getInst] getName]/CLK"]
        lappend gate_delays [expr {$average - [get_property $pin arrival_max_rise]}]
        if {[dict exists $source_heads $head]} {
            dict set early $head $average
        } else {
            dict set gated $head $average
        }
    }
    if {![dict exists $targets $clock_name]} {
        set sorted [lsort -real [dict values $gated]]
        set target [lindex $sorted [expr {int($quantile * ([llength $sorted] - 1))}]]
        dict set targets $clock_name [list $target [expr {$target - [mean $gate_delays] / 2}]]
    }
    lassign [dict get $targets $clock_name] gated_target early_target

    set counts {}
    foreach {groups target} [list $gated $gated_target $early $early_target] {
        dict for {head average} $groups {
            dict set counts $head [expr {max(0, int(($target - $average) / $pad_delay + $rounding))}]
        }
    }

    # Delay that every group of a rib driver needs goes in front of it, so
    # that it is shared.
    set rib_counts {}
    dict for {head count} $counts {
        set driver [rib_driver_of $head]
        if {$driver ne ""} {
            dict set rib_counts $driver [expr {[dict exists $rib_counts $driver] ? min($count, [dict get $rib_counts $driver]) : $count}]
        }
    }
    set added 0
    dict for {driver count} $rib_counts {
        for {set i 0} {$i < $count} {incr i} {
            insert_pad [$driver findITerm A]
            incr added
        }
    }
    dict for {head count} $counts {
        set driver [rib_driver_of $head]
        if {$driver ne ""} {
            incr count -[dict get $rib_counts $driver]
        }
        for {set i 0} {$i < $count} {incr i} {
            insert_pad $head
            incr added
        }
    }
    puts [format "balance %s: %d gated and %d early groups, gate delay %.3f ns, targets %.3f and %.3f ns, %d pads" \
        $clock_name [dict size $gated] [dict size $early] [mean $gate_delays] $gated_target $early_target $added]
}

find_enable_sources
foreach pass {1 2} {
    estimate_parasitics -placement
    pad_early_groups clk 0.95 0.3
    pad_early_groups ring_clk 1.0 0.5
}

# TRUNK RULE
# Every clock net above the last buffer level: reached from a clock port
# through clock buffers, inverters and gates (A or CLK in, X or GCLK out),
# and driving at least one further clock buffer or gate. The trace starts at
# the ports, because the placer's wire buffers on data nets are clkbuf_2
# cells too: a test on the cell types alone gave the rule to 193 data nets
# of route-7's clock tree database.
proc is_clock_stage {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkp* $master]}]
}

proc stage_loads {net} {
    set stages {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_clock_stage [$iterm getInst]]
            && [[$iterm getMTerm] getName] in {A CLK}} {
            lappend stages [$iterm getInst]
        }
    }
    return $stages
}

proc trunk_nets {block} {
    set trunks {}
    set queue {}
    foreach port {clk ring_clk} {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set seen [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set stages [stage_loads $net]
        if {[llength $stages] > 0} {
            lappend trunks $net
        }
        foreach inst $stages {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend queue [$iterm getNet]
                }
            }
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
# No optimize_mirroring here: after the tree it flipped one to three cells
# differently in each of four runs from one database, and the stage repeats
# exactly without it (route-18 record).
detailed_placement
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
