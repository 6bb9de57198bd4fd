# CELLS AND NETS
proc master {name} {
    return [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
}

proc place_cell {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# A net named like an instance loses its wire when the SPEF is read back
# (STA-1652), so the output net takes a suffix.
proc new_driver {cell name} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $cell] $name]
    [$inst findITerm X] connect [new_net ${name}_net]
    return $inst
}

proc output_net {inst} {
    return [[$inst findITerm X] getNet]
}

proc is_gate {inst} {
    return [string match *clkp* [[$inst getMaster] getName]]
}

proc is_pad {inst} {
    return [string match clk_pad_* [$inst getName]]
}

proc is_own_tree {inst} {
    set name [$inst getName]
    foreach pattern {clk_trunk* ring_clk_trunk clk_spine_* clk_rib_* clk_tap_* clk_macro_*} {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# GROUPS
# Sinks are grouped by the point where delay can be added without moving
# another group: a gate's clock pin, or the top of a subtree that reaches no
# gate.
proc mark_gate_feeds {} {
    global gate_feeds
    set gate_feeds {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_gate $inst]} {
            continue
        }
        set net [[$inst findITerm CLK] getNet]
        while {$net ne "NULL" && ![dict exists $gate_feeds $net]} {
            dict set gate_feeds $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [is_own_tree [$driver getInst]] || [is_gate [$driver getInst]]} {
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
        if {[is_own_tree $inst]} {
            return $head
        }
        set head [$inst findITerm A]
        set net [$head getNet]
    }
}

proc rib_driver_of {iterm} {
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
        if {[string match clk_trunk* [$inst getName]] || [string match clk_spine_* [$inst getName]]} {
            return ""
        }
        set net [[$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# PADS
# A pad is a clkbuf_4 in front of a group's head, placed on the head's pin.
set pad_count 0
proc insert_pad {head {prefix clk_pad_}} {
    global pad_count
    set box [$head getBBox]
    set pad [new_driver clkbuf_4 $prefix$pad_count]
    place_cell $pad [$box xMin] [$box yMin]
    incr pad_count
    set upper [$head getNet]
    $head disconnect
    [$pad findITerm A] connect $upper
    $head connect [output_net $pad]
    return $pad
}

# pads directly in front of a pin, nearest first
proc pad_chain {iterm} {
    set pads {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_pad [$driver getInst]]} {
            break
        }
        set pad [$driver getInst]
        set fanout 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr fanout
            }
        }
        if {$fanout != 1} {
            break
        }
        lappend pads $pad
        set net [[$pad findITerm A] getNet]
    }
    return $pads
}

# a group's own pads: those in front of its head and, where the head is a
# pad's input, that pad and the pads below it
proc head_pads {head} {
    set pads [pad_chain $head]
    set inst [$head getInst]
    while {[is_pad $inst]} {
        lappend pads $inst
        set loads {}
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
    }
    return $pads
}

proc remove_pad {pad} {
    set upper [[$pad findITerm A] getNet]
    set lower [output_net $pad]
    foreach iterm [$lower getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $upper
        }
    }
    [$pad findITerm A] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $lower
}

# BALANCE ON EXTRACTED ARRIVALS
# Brings every group of a clock to one target on the timer's late arrivals,
# by pads added in front of early groups and pads taken out in front of late
# ones, a rib driver's shared part first. Every change is worked out before
# any is made, because the timer drops a net's extracted parasitics once its
# pins change. The target is the given quantile of what each group reaches
# with all its removable pads taken out.
proc pin_arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

proc nearest_count {delay step} {
    return [expr {max(0, int(floor($delay / $step + 0.5)))}]
}

# how many pads of a chain to take out to come nearest to the given delay
proc removal_count {chain delays delay} {
    set removed 0.0
    set count 0
    foreach pad $chain {
        set next [dict get $delays $pad]
        if {abs($delay - $removed - $next) >= abs($delay - $removed)} {
            break
        }
        set removed [expr {$removed + $next}]
        incr count
    }
    return [list $count $removed]
}

proc balance_clock {clock_name quantile} {
    set block [ord::get_db_block]

    # measured pad delays
    set delays {}
    foreach inst [$block getInsts] {
        if {[is_pad $inst]} {
            dict set delays $inst [expr {[pin_arrival [$inst findITerm X]] - [pin_arrival [$inst findITerm A]]}]
        }
    }
    set sorted [lsort -real [dict values $delays]]
    set pad_delay [lindex $sorted [expr {[llength $sorted] / 2}]]

    # groups and their removable pads
    mark_gate_feeds
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [is_gate [$iterm getInst]]} {
            continue
        }
        set late [get_property $pin arrival_max_rise]
        if {$late eq "" || abs($late) > 1e6} {
            error "balance $clock_name: no clock arrival at [get_full_name $pin]"
        }
        dict lappend arrivals [group_head $iterm] $late
    }
    set ribs {}
    set heads {}
    set floors {}
    dict for {head values} $arrivals {
        set driver [rib_driver_of $head]
        set chain [head_pads $head]
        set removable 0.0
        foreach pad $chain {
            set removable [expr {$removable + [dict get $delays $pad]}]
        }
        if {$driver ne "" && ![dict exists $ribs $driver]} {
            set rib_chain [pad_chain [$driver findITerm A]]
            set rib_removable 0.0
            foreach pad $rib_chain {
                set rib_removable [expr {$rib_removable + [dict get $delays $pad]}]
            }
            dict set ribs $driver [list $rib_chain $rib_removable {}]
        }
        if {$driver ne ""} {
            set removable [expr {$removable + [lindex [dict get $ribs $driver] 1]}]
            set entry [dict get $ribs $driver]
            dict set ribs $driver [lreplace $entry 2 2 [concat [lindex $entry 2] [list $head]]]
        }
        set average [mean $values]
        dict set heads $head [list $average $driver $chain]
        lappend floors [expr {$average - $removable}]
    }
    set floors [lsort -real $floors]
    set target [lindex $floors [expr {int($quantile * ([llength $floors] - 1))}]]

    # rib drivers' shared part
    set need {}
    dict for {head entry} $heads {
        dict set need $head [expr {$target - [lindex $entry 0]}]
    }
    set rib_added {}
    set rib_removed {}
    dict for {driver entry} $ribs {
        lassign $entry rib_chain rib_removable members
        set needs [lmap head $members {dict get $need $head}]
        set least [tcl::mathfunc::min {*}$needs]
        set most [tcl::mathfunc::max {*}$needs]
        if {$least > 0} {
            set count [nearest_count $least $pad_delay]
            if {$count > 0} {
                dict set rib_added $driver $count
                foreach head $members {
                    dict set need $head [expr {[dict get $need $head] - $count * $pad_delay}]
                }
            }
        } elseif {$most < 0 && [llength $rib_chain] > 0} {
            lassign [removal_count $rib_chain $delays [expr {-$most}]] count removed
            if {$count > 0} {
                dict set rib_removed $driver [lrange $rib_chain 0 [expr {$count - 1}]]
                foreach head $members {
                    dict set need $head [expr {[dict get $need $head] + $removed}]
                }
            }
        }
    }

    # each group's own part
    set head_added {}
    set head_removed {}
    set predicted {}
    dict for {head entry} $heads {
        lassign $entry average driver chain
        set delay [dict get $need $head]
        if {$delay > 0} {
            set count [nearest_count $delay $pad_delay]
            dict set head_added $head $count
            set delay [expr {$delay - $count * $pad_delay}]
        } elseif {[llength $chain] > 0} {
            lassign [removal_count $chain $delays [expr {-$delay}]] count removed
            dict set head_removed $head [lrange $chain 0 [expr {$count - 1}]]
            set delay [expr {$delay + $removed}]
        }
        lappend predicted [expr {$target - $delay}]
    }

    # EDITS
    set added {}
    set removed 0
    dict for {driver pads} $rib_removed {
        foreach pad $pads {
            remove_pad $pad
            incr removed
        }
    }
    dict for {head pads} $head_removed {
        foreach pad $pads {
            remove_pad $pad
            incr removed
        }
    }
    dict for {driver count} $rib_added {
        for {set i 0} {$i < $count} {incr i} {
            lappend added [insert_pad [$driver findITerm A] clk_pad_eco_]
        }
    }
    dict for {head count} $head_added {
        for {set i 0} {$i < $count} {incr i} {
            lappend added [insert_pad $head clk_pad_eco_]
        }
    }
    set predicted [lsort -real $predicted]
    set before [lsort -real [lmap entry [dict values $heads] {lindex $entry 0}]]
    puts [format "balance %s: %d groups, pad %.3f ns, target %.3f ns, group arrivals %.3f to %.3f ns before and %.3f to %.3f ns predicted, %d pads added and %d taken out" \
        $clock_name [dict size $heads] $pad_delay $target [lindex $before 0] [lindex $before end] \
        [lindex $predicted 0] [lindex $predicted end] [llength $added] $removed]
    return $added
}
