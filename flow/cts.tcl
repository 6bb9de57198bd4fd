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
# band and feeds two spine drivers, one for each half of the band. The spine
# runs below the scratch macro and feeds a rib tap about every 300 um. Every
# sink of the clock port moves to the tap nearest in x, and each clock gate
# is placed beside its tap, so gated branches start at tap level.
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set rib_pitch 300.0

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    global block
    return [odb::dbNet_create $block $name]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

set root_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# trunk buffer at the band's entrance, spine drivers at the spine
set trunk [odb::dbInst_create $block $clock_buffer clk_trunk]
place_cell $trunk $centre_x [expr {$south_top + $step}]
[$trunk findITerm A] connect $root_net
set trunk_net [new_net clk_trunk_net]
[$trunk findITerm X] connect $trunk_net

set spine_nets {}
foreach side {west east} offset [list -$step $step] {
    set driver [odb::dbInst_create $block $clock_buffer clk_spine_$side]
    place_cell $driver [expr {$centre_x + $offset}] $spine_y
    [$driver findITerm A] connect $trunk_net
    set net [new_net clk_spine_$side]
    [$driver findITerm X] connect $net
    dict set spine_nets $side $net
}

# rib taps
set core_width [expr {[$core xMax] - [$core xMin]}]
set rib_count [expr {max(2, round($core_width / ($rib_pitch * $units)))}]
set tap_nets {}
set tap_x {}
for {set i 0} {$i < $rib_count} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * $core_width / $rib_count)}]
    set tap [odb::dbInst_create $block $clock_buffer clk_rib_$i]
    place_cell $tap $x $spine_y
    [$tap findITerm A] connect [dict get $spine_nets [expr {$x < $centre_x ? "west" : "east"}]]
    set net [new_net clk_rib_$i]
    [$tap findITerm X] connect $net
    lappend tap_nets $net
    lappend tap_x $x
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

set gate_count 0
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [centre_of $inst] x y
    set rib [nearest_rib $x]
    $iterm disconnect
    $iterm connect [lindex $tap_nets $rib]
    if {[string match *clkp* [[$inst getMaster] getName]]} {
        place_cell $inst [lindex $tap_x $rib] [expr {$spine_y + 4 * $step}]
        incr gate_count
    }
}
puts "clock trunk: $rib_count ribs, [llength $sinks] sinks, $gate_count gates beside the taps"
detailed_placement

# CLOCK TREE
# The builder makes the leaves under each tap and gate, and the whole ring
# clock tree. Its own rule is left off and the double-width rule goes onto the
# trunk nets afterwards, because repair after the tree stops on the builder's
# rule (ODB-0445).
# Every gated clock is listed too, since an unlisted one gets no tree. The
# names go as one plain string, because a Tcl list would escape their
# brackets a second time.
set leaf_roots [lmap net $tap_nets {$net getName}]
lappend leaf_roots [[[$block findBTerm ring_clk] getNet] getName]
foreach inst [$block getInsts] {
    if {[string match *clkp* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend leaf_roots [$net getName]
        }
    }
}
clock_tree_synthesis \
    -clk_nets [join $leaf_roots " "] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable \
    -repair_clock_nets \
    -apply_ndr none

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
