# One round of repair and routing. ECO_INPUT names its database below the
# build folder (default the filled one), ECO_STAGE its folder (default eco),
# and ECO_SPEF its slow-corner parasitics, with the fast corner's beside them
# (ss_100C_1v60 or slow in the name becomes ff_n40C_1v95 or fast). Without
# ECO_SPEF it reads final_slow.spef and final_fast.spef in its folder, the
# filled database's extraction by flow/extract.tcl with sign-off's rules.
set stage_name eco
set input_db final/dfb.odb
if {[info exists ::env(ECO_STAGE)] && $::env(ECO_STAGE) ne ""} {
    set stage_name $::env(ECO_STAGE)
}
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
    set input_db $::env(ECO_INPUT)
}

# PARASITICS
set slow_spef [file normalize $::env(BUILD_DIR)]/$stage_name/final_slow.spef
set fast_spef [file normalize $::env(BUILD_DIR)]/$stage_name/final_fast.spef
if {[info exists ::env(ECO_SPEF)] && $::env(ECO_SPEF) ne ""} {
    set slow_spef $::env(ECO_SPEF)
    set fast_spef [string map {ss_100C_1v60 ff_n40C_1v95 slow.spef fast.spef} $slow_spef]
}
set corner_spef [dict create slow $slow_spef fast $fast_spef]
dict for {corner spef} $corner_spef {
    if {![file readable $spef]} {
        error "ECO: no parasitics for the $corner corner at $spef"
    }
}
source [file join [file dirname [file normalize [info script]]] corners.tcl]
source $flow_dir/reroute.tcl

timing_summary $stage_dir/before.rpt

# WHAT THE EDITS MAY TOUCH
# Each instance's master and place, and each net's pins, before the edits.
remove_fillers
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}
set before_master [dict create]
set before_place [dict create]
foreach inst [$block getInsts] {
    dict set before_master [$inst getName] [[$inst getMaster] getName]
    dict set before_place [$inst getName] [$inst getLocation]
}
set before_pins [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set before_pins [$net getName] [net_pins $net]
    }
}

# The trunk nets carry trunk_order through the incremental global route and
# take the trunk rule back for detailed routing, as in the global-route
# stage (see the session script); every clock net that the round adds to the
# trunk takes both. With no rule the nets that the round rerouted came after
# its signal nets: route-20's first round laid its nine clock repeaters'
# nets 41% on met3 and met4, and its trunk share fell from 84.54% to 79.41%.
set ruled_nets [order_trunk_nets]
proc add_trunk_net {net rule} {
    global ruled_nets
    dict set ruled_nets [$net getName] $rule
    $net setNonDefaultRule [order_rule]
}

global_route -start_incremental

# REPEATERS ON SLOW WIRES
# The resizer drops a net's extracted parasitics once it changes the net
# (EST-0027), so it judges a buffer on a long wire as if the wire had none:
# on route-5 it reported setup met, and the rerouted design missed by 1.128
# ns on a 0.46 pF wire that it had only resized around. Nets that the
# extraction shows slow therefore get a repeater first, by rule: a load pin
# over 0.9 ns of slew (sign-off's limit is 1.0 ns), or more than 0.25 ns of
# wire delay to a load on a path that misses setup. The repeater stands
# halfway between the driver and the loads' centre and drives every load.
# Clock nets and nets driven by a port are left alone. A clock net is known
# by its type alone: the resizer's wire buffers on data nets are clkbuf
# cells too, and a test on the driver's master left route-10's net21110, a
# clkbuf_8 into a buf_8, at 1.105 ns of slew through all three rounds. A net whose driver is
# over its capacitance limit, such as an SRAM output into a long wire, gets
# its repeater beside the driver instead.
# A buf_8 reaches 0.9 ns of output slew at about 0.36 pF at the slow corner
# (a buf_16 at about 0.6 pF): in a trial second round on route-8, a buf_8
# on the test-enable net of two words' clock gates in u_solver.u_factor (36
# loads, 0.365 pF of wire), behind the first round's buf_8, carried 0.42 pF
# and left 37 pins at 1.037 ns, where the first round had left the net under
# 1.0 ns. A net over 0.25 pF in all gets a buf_16.
set repeater_cell sky130_fd_sc_hd__buf_8
set strong_repeater_cell sky130_fd_sc_hd__buf_16
set strong_repeater_cap 0.25
set slow_nets [dict create]
proc note_slow_net {net} {
    global slow_nets
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
        return
    }
    dict set slow_nets [$db_net getName] $net
}
foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 0.9 && [get_property $pin direction] eq "input"} {
        note_slow_net [get_nets -of_objects $pin]
    }
}
foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "input"} {
            lassign $previous previous_pin previous_arrival
            if {[get_property $previous_pin direction] eq "output" && $arrival - $previous_arrival > 0.25} {
                note_slow_net [get_nets -of_objects $pin]
            }
        }
        set previous [list $pin $arrival]
    }
}
proc net_total_cap {net} {
    tee -quiet -variable report [list report_net -corner slow -digits 5 [get_full_name $net]]
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> cap]} {
        error "ECO: no capacitance in the report of [get_full_name $net]"
    }
    return $cap
}

# An SRAM output whose net carries over 95% of its views' limit (27.56 fF on
# every dout pin) counts as over it: route-7's second round left cov1
# dout1[26] at 27.97 fF by sign-off's extraction, where the stage's own read
# it under the limit. A limit set on the pins by set_max_capacitance does not
# override the Liberty one in this build, so the nets are compared here.
set sram_cap_limit ""
foreach lib [glob -directory $build_dir/lib *.lib] {
    set handle [open $lib]
    set text [read $handle]
    close $handle
    foreach {match limit} [regexp -all -inline {max_capacitance\s*:\s*([0-9.]+)} $text] {
        if {$sram_cap_limit eq "" || $limit < $sram_cap_limit} {
            set sram_cap_limit $limit
        }
    }
}
if {$sram_cap_limit eq ""} {
    error "ECO: no capacitance limit in the SRAM views of $build_dir/lib"
}
set macro_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            lappend macro_outputs $pin
        }
    }
}
if {[llength $macro_outputs] == 0} {
    error "ECO: no SRAM output pins found"
}

set loaded_drivers [dict create]
tee -quiet -variable cap_report {report_check_types -max_capacitance -violators}
foreach line [split $cap_report "\n"] {
    if {[regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 1 && [get_property $pin direction] eq "output"} {
            set net [get_nets -of_objects $pin]
            note_slow_net $net
            dict set loaded_drivers [get_full_name $net] 1
        }
    }
}
set near_limit 0
foreach pin $macro_outputs {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1 && ![dict exists $loaded_drivers [get_full_name $net]]
        && [net_total_cap $net] > 0.95 * $sram_cap_limit} {
        note_slow_net $net
        dict set loaded_drivers [get_full_name $net] 1
        incr near_limit
    }
}
puts [format "ECO: %d of %d SRAM outputs over 95%% of their %.2f fF limit" $near_limit [llength $macro_outputs] [expr {1000.0 * $sram_cap_limit}]]
set units [$block getDbUnitsPerMicron]
proc pin_xy {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}
set repeater_count 0
dict for {name net} $slow_nets {
    set driver ""
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach pin [get_pins -of_objects $net] {
        lassign [pin_xy $pin] x y
        if {[get_property $pin direction] eq "output"} {
            set driver [list $x $y]
        } elseif {[get_property $pin direction] eq "input"} {
            lappend loads $pin
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
    }
    if {$driver eq "" || [llength $loads] == 0} {
        continue
    }
    set count [llength $loads]
    set share [expr {[dict exists $loaded_drivers [get_full_name $net]] ? 0.05 : 0.5}]
    set x [expr {([lindex $driver 0] + $share * ($sum_x / $count - [lindex $driver 0])) / $units}]
    set y [expr {([lindex $driver 1] + $share * ($sum_y / $count - [lindex $driver 1])) / $units}]
    set cell $repeater_cell
    if {[net_total_cap $net] > $strong_repeater_cap} {
        set cell $strong_repeater_cell
    }
    incr repeater_count
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
        -buffer_name eco_repeater_$repeater_count -net_name eco_repeater_net_$repeater_count
}
puts "ECO: $repeater_count repeaters on [dict size $slow_nets] slow nets"

# CLOCK EDITS
# Sign-off limits the slew at register clock pins to 150 ps at the typical
# corner. A sdlclkp_4's rising output reaches that at about 47 fF (its table
# at typical: 0.069 ns at 16 fF, 0.164 ns at 52 fF), and one clone of route-6
# drove 48 fF (8 registers over 52 by 38 um) to 151.9 ps. A gate whose output
# net carries more than 42 fF (0.137 ns) on the slow corner's wires is split:
# a copy of it, on the same clock, enable and test enable nets, takes the half
# of its registers farther from it, cut across the longer side of their box,
# and stands at their centre.
#
# Clock edits move clock arrivals by more than the repair in their own round
# can see, since their new nets have no wire until routed: on route-8's first
# round a clock repeater on clk_rib_5_6 came to 0.334 ns at the fast corner
# once routed, and two taps behind it left hold at -0.058 ns. They are made
# in the first round only (ECO_CLOCK_EDITS=0 in the others), whose hold
# repair then sees them routed.
set clock_edits 1
if {[info exists ::env(ECO_CLOCK_EDITS)] && $::env(ECO_CLOCK_EDITS) eq "0"} {
    set clock_edits 0
    puts "ECO: no clock edits in this round"
}
set gate_cap_limit 0.042
proc centre {points} {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 1]}]
        set sum_y [expr {$sum_y + [lindex $point 2]}]
    }
    return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}
set split_count 0
set gate_cells {}
if {$clock_edits} {
    set gate_cells [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"]
}
foreach cell $gate_cells {
    set gclk [get_pins -quiet [get_full_name $cell]/GCLK]
    set net [get_nets -quiet -of_objects $gclk]
    if {[llength $net] != 1 || [net_total_cap $net] <= $gate_cap_limit} {
        continue
    }
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads [concat [list $pin] [pin_xy $pin]]
        }
    }
    if {[llength $loads] < 2} {
        continue
    }
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set parts [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] gate_x gate_y
    set distances [lmap part $parts {
        lassign [centre $part] x y
        expr {abs($x - $gate_x) + abs($y - $gate_y)}
    }]
    set moved [lindex $parts [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]]
    incr split_count
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_eco$split_count"]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
    }
    set clone_net [odb::dbNet_create $block "[[sta::sta_to_db_net $net] getName]_eco$split_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    foreach load $moved {
        set iterm [sta::sta_to_db_pin [lindex $load 0]]
        $iterm disconnect
        $iterm connect $clone_net
    }
    lassign [centre $moved] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
}
puts "ECO: $split_count clock gates split"

# The tree's nets above the last buffer level carry the trunk rule and the
# constraints' clock-path slew limit of 0.5 ns. Only clock nets count: the
# clock tree stage also gave the rule to data nets between two of the
# placer's clkbuf_2 wire buffers (193 on route-7), and a clkbuf_16 halfway
# along such a net, routed on met1 and met2 from an SRAM output, left 1.30 ns
# at its own input (a trial on route-6). One with a load pin over it
# gets a clkbuf_16 halfway between its driver and its loads' centre, which
# drives every load and whose net takes the rule too (route-6: 1.05 ns at
# three taps 1,100 um from their rib driver).
set clock_slew_limit 0.5
set clock_repeater_count 0
set slow_clock_nets {}
set clock_candidates {}
if {$clock_edits} {
    set clock_candidates [get_nets *]
}
foreach net $clock_candidates {
    set db_net [sta::sta_to_db_net $net]
    if {![dict exists $ruled_nets [$db_net getName]] || [$db_net getSigType] ne "CLOCK"} {
        continue
    }
    set rule [dict get $ruled_nets [$db_net getName]]
    set driver ""
    set loads {}
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [pin_xy $pin]
        } elseif {[get_property $pin direction] eq "input"} {
            lappend loads [concat [list $pin] [pin_xy $pin]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$driver ne "" && [llength $loads] > 0 && $worst > $clock_slew_limit} {
        lappend slow_clock_nets [list $rule $driver $loads]
    }
}
# A halfway point on a macro or its halo moves sideways to 20 um outside the
# macro's nearer edge, as the clock tree stage places a rib repeater whose
# rib crosses a macro: legalized onto the macro's far side, the repeater
# would leave the net's crossing whole.
proc beside_macro {x y} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set halo $::macro_halo
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set x0 [expr {double([$box xMin]) / $units - $halo}]
        set x1 [expr {double([$box xMax]) / $units + $halo}]
        set y0 [expr {double([$box yMin]) / $units - $halo}]
        set y1 [expr {double([$box yMax]) / $units + $halo}]
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            set width [expr {double([[[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] getWidth]) / $units}]
            if {$x - $x0 < $x1 - $x} {
                return [list [expr {$x0 - 10.0 - $width}] $y]
            }
            return [list [expr {$x1 + 10.0}] $y]
        }
    }
    return [list $x $y]
}
foreach entry $slow_clock_nets {
    lassign $entry rule driver loads
    lassign [centre $loads] x y
    set x [expr {([lindex $driver 0] + 0.5 * ($x - [lindex $driver 0])) / $units}]
    set y [expr {([lindex $driver 1] + 0.5 * ($y - [lindex $driver 1])) / $units}]
    lassign [beside_macro $x $y] x y
    incr clock_repeater_count
    set name eco_clock_repeater_$clock_repeater_count
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [lmap load $loads {lindex $load 0}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # insert_buffer may add a number to the names given, so the new net is
    # found from a load
    set new_net [[sta::sta_to_db_pin [lindex $loads 0 0]] getNet]
    if {![string match "${name}*" [[[$new_net getFirstOutput] getInst] getName]]} {
        error "ECO: no repeater found on [$new_net getName]"
    }
    $new_net setSigType CLOCK
    add_trunk_net $new_net $rule
}
puts "ECO: $clock_repeater_count clock repeaters"

# CLOCK BALANCE
# The clock tree stage sets its pads on placement parasitics, and routing
# moves the groups apart: route-8's clk tree read 0.848 ns of skew at that
# stage and 1.446 ns on its routed database, with rib 5's groups near 3.35
# ns and rib 10's near 2.85 ns. Here the groups are set again on the
# extraction, in a round of their own (ECO_BALANCE=1) after the clock
# repeaters are routed, and before a last round whose hold repair sees the
# new pads routed. In the round of the repeaters their nets had no wire yet,
# so the groups behind them looked early, took pads and came out 0.3 ns
# late (trial on route-8).
if {[info exists ::env(ECO_BALANCE)] && $::env(ECO_BALANCE) eq "1"} {
    source $flow_dir/clock_balance.tcl
    # A pad's input net now drives a clock stage, and so does its output
    # net unless it feeds a macro or register pin. Both must then take the
    # trunk rule: route-9's pads in front of SRAM pins left nine clk_macro
    # nets as trunk nets without it.
    set rule [lindex [dict values $ruled_nets] 0]
    foreach pad [concat [balance_clock clk 0.95] [balance_clock ring_clk 1.0]] {
        add_trunk_net [[$pad findITerm A] getNet] $rule
        foreach iterm [[output_net $pad] getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {clkbuf|clkinv|dlclkp} [[$load getMaster] getName]]} {
                add_trunk_net [output_net $pad] $rule
            }
        }
    }
}

# EDITS
# On the routed parasitics: slew and capacitance, then setup, then hold.
# Registers, latches and clock gates keep their masters through the slew and
# setup repair, so that no clock pin moves and the clock tree's loads stay as
# they were extracted.
set_dont_touch [all_registers]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"]

# The resizer stops with RSZ-3006 where it would buffer a set of loads that
# holds a dont_touch pin, such as a clock gate's enable (route-7's first
# round, net13015 into u_cpi_ctrl.u_config_gate.u_cell/GATE). Such a net is
# then left as it is and the step runs again, up to 20 times; each net so
# left is named in the log.
# It stops with RSZ-0074 where it cannot rebuild a changed net's tree from
# the global routes that the round's incremental route read back from the
# database: route-11's last round, repairing setup at
# u_solver.operand_a[8] (-0.004 ns), found the route of net16424 from its
# driver to 1 of its 11 pins, when it built the net's tree to try a move
# on the path; the net's global route read back from the guides does not
# join the driver to the other pins. Two retries in the same session failed:
# holding the net and its cells (the resizer had marked the net's
# parasitics stale and rebuilt them first on every retry, 20 times), and
# routing the changed nets globally again (the repair then read them on
# global-route estimates, passed the path, and route-11b missed setup on it
# by 0.011 ns at sign-off). Holding the net and its cells from the start
# does not help: the repair builds the tree of a driver on the path before
# it looks at dont_touch. Estimating every net's parasitics from the global
# routes and reading the extraction again clears the stale marks but makes
# the slew repair build trees from the global routes too, and it stopped
# on a reset net whose route misses a pin even when routed again (net14750).
# So the round names the net in treeless_nets.txt in its folder and ends
# with status 3, and flow/eco_round.sh runs it again from its input
# database. There each net so named is routed globally again before any
# edit (its driver is joined to it again, which marks it changed, and the
# incremental route is closed and opened again), and both corners'
# extraction is read again, so that the repair starts on extracted
# parasitics. Its detailed wires stay as they are. On route-11's second-round
# database this let the setup repair take u_solver.operand_a[8] from -0.004
# ns to +0.087 ns by one resize, by its own figures.
set treeless_file $stage_dir/treeless_nets.txt
set treeless_nets {}
if {[file exists $treeless_file]} {
    set channel [open $treeless_file]
    set treeless_nets [split [string trim [read $channel]] "\n"]
    close $channel
}
if {[llength $treeless_nets] > 0} {
    foreach name $treeless_nets {
        set db_net [$block findNet $name]
        if {$db_net eq "NULL" || [$db_net getFirstOutput] eq "NULL"} {
            error "ECO: net $name of $treeless_file is not in the design or has no driver"
        }
        set driver [$db_net getFirstOutput]
        $driver disconnect
        $driver connect $db_net
    }
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
    dict for {scene spef} $corner_spef {
        read_spef -corner $scene $spef
    }
    timing_summary $stage_dir/before_reroute.rpt
}
puts "ECO: [llength $treeless_nets] nets routed globally again before the edits: no tree from their global routes ([join $treeless_nets {, }])"
proc repair_leaving_held_nets {args} {
    for {set attempt 0} {$attempt < 20} {incr attempt} {
        if {![catch {tee -variable output $args} message]} {
            return
        }
        set trace $::errorInfo
        if {[regexp {RSZ-3006} $message] && [regexp {RSZ-3006\][^\n]* for net (\S+)} $output -> name]} {
            puts "ECO: net $name left as it is: its loads include a held pin"
            set_dont_touch [get_nets $name]
            lappend ::held_nets $name
        } elseif {[regexp {RSZ-0074} $message] && [regexp {RSZ-0074\][^\n]* and net '([^']+)'} $output -> name]
                  && $name ni $::treeless_nets} {
            puts "ECO: no tree from the global route of net $name; the round ends and runs again with the net routed globally again"
            set channel [open $::treeless_file a]
            puts $channel $name
            close $channel
            exit 3
        } else {
            error $message $trace
        }
    }
    error "ECO: [lindex $args 0] stopped 20 times"
}
set held_nets {}
repair_leaving_held_nets repair_design -slew_margin 10 -cap_margin 10
repair_leaving_held_nets repair_timing -setup -setup_margin 0.05
# Hold buffers go in front of register pins, which dont_touch forbids
unset_dont_touch [all_registers]
unset_dont_touch [get_cells -hierarchical -filter "ref_name =~ *dlclkp*"]
foreach name $held_nets {
    unset_dont_touch [get_nets $name]
}
# A margin of 0.1 ns: after route-7's second round repaired to 0.05 ns, its
# routing left two scan-data pins 0.014 ns short at the fast corner by
# sign-off's extraction (0.084 ns by the stage's own).
repair_leaving_held_nets repair_timing -hold -hold_margin 0.1 -allow_setup_violations

# HOLD DELAY CELLS
set delay_count [add_hold_delay_cells eco_hold]
puts "ECO: $delay_count hold delay cells"

# PLACEMENT
# The unchanged placed cells are locked from here to the end of the round, so
# that only new and resized cells move, in this detailed placement and in the
# legalization of antenna repair's diodes after detailed routing. Only they
# are placed again at the end; cells that were fixed or locked already, such
# as the taps and the macros, stay so.
set changed_insts [dict create]
set locked_here {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked_here $inst
        }
    } else {
        dict set changed_insts $name 1
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_place $name] && [dict get $before_place $name] ne [$inst getLocation]} {
        dict set changed_insts $name 1
    }
}
puts "ECO: [dict size $changed_insts] cells new, resized or moved"

global_connect
# Congestion is left to detailed routing
global_route -end_incremental -allow_congestion

restore_trunk_rules $ruled_nets
lassign [lift_trunk_guides [dict keys $ruled_nets]] lifted_nets lifted_length
puts "ECO: guides of $lifted_nets trunk nets moved to met3 and met4, [format %.1f $lifted_length] um"

# ROUTING
# Every net whose pins changed, or whose cells are new, resized or moved,
# loses its wires and is routed again from its guides. Their old wires do not
# reach the new pins, and a net joined by a removed buffer carries both old
# wires, which the router cannot read back (DRT-1010, non-orthogonal wire).
# So does every net under the trunk rule, changed or not: routing around
# them on the database read back from disk, the router left 253 of the 1,969
# such nets of route-5 with their driver cut from their loads in the
# extracted RC network (checked by scripts/spef_check.py), which the route
# stage, routing them from guides, never did. Their guides are on met3 and
# met4 (see the session script).
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    set redo [expr {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]}]
    if {!$redo && [$net getNonDefaultRule] ne "NULL"} {
        set redo 1
    }
    if {!$redo} {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
                set redo 1
                break
            }
        }
    }
    if {$redo} {
        destroy_wire $net
        incr touched
    }
}
puts "ECO: $touched nets routed again"

# ROOM FOR NEW AND CHANGED TRUNK NETS
# Along each trunk net that the round adds or whose pins it changes (see the
# wire procedures)
set changed_nets {}
foreach name [dict keys $ruled_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && !([dict exists $before_pins $name] && [dict get $before_pins $name] eq [net_pins $net])} {
        lappend changed_nets $net
    }
}
set changed_trunk [llength $changed_nets]
set cleared [clear_along_runs [trunk_runs $changed_nets]]
puts "ECO: $changed_trunk new or changed trunk nets; $cleared signal nets along their met3/met4 runs routed again"

if {$touched > 0} {
    route_after_edits
}
foreach inst $locked_here {
    $inst setPlacementStatus PLACED
}
tee -file $stage_dir/antenna.rpt {check_antennas}
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}
write_db $stage_dir/dfb.odb

# REPORTS
# After the database is written, since extraction drops the router's patches
extract_corners $stage_dir
timing_summary $stage_dir/after.rpt
