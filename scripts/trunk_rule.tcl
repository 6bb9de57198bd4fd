proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file normalize [option BUILD_DIR $root_dir/build]]
set database [option TRUNK_DB $build_dir/final/dfb.odb]
set target_pct [option TRUNK_TARGET_PCT 100.0]
set report_file [option TRUNK_REPORT ""]

# MEASURE
# Trunk nets are the clock nets above the last buffer level: driven by an
# input port, a clock buffer or a clock gate, and driving the input of at
# least one further clock buffer or gate. The share is the routed length of
# their wire segments on met3 or met4 under a rule at least twice the layer's
# width, over their whole routed length. The drops to a cell pin (segments on
# met1 or met2 of at most 5 um) are the only wire left out, because every pin
# must be reached on its own layer.
set pin_drop_um 5.0

if {![file readable $database]} {
    fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
    fail "cannot read $database: $message"
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set pin_drop [expr {$pin_drop_um * $units}]

proc is_clock_stage {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkp* $master]}]
}

# The clock network is traced from the clock ports through clock buffers,
# inverters and gates, since the resizer also uses clkbuf cells on data nets.
set clock_ports [option TRUNK_CLOCK_PORTS "clk ring_clk"]
set stage_pins {A {X Y} CLK GCLK}
set queue {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port not found"
    }
    lappend queue [$bterm getNet]
}
set visited [dict create]
set trunks {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    set drives_stage 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![is_clock_stage $inst] || ![dict exists $stage_pins $pin]} {
            continue
        }
        set output "NULL"
        foreach name [dict get $stage_pins $pin] {
            if {[$inst findITerm $name] ne "NULL"} {
                set output [$inst findITerm $name]
            }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set drives_stage 1
        lappend queue [$output getNet]
    }
    if {$drives_stage} {
        lappend trunks $net
    }
}
if {[llength $trunks] == 0} {
    fail "no clock trunk nets in $database"
}

# LENGTHS
set total 0.0
set ruled 0.0
set dropped 0.0
set unrouted {}
set worst {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set net_total 0.0
    set net_ruled 0.0
    set rule_width 0
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set rule_width 0
                set previous {}
            } \
            $odb::dbWireDecoder_RULE {
                set rule_width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint] x y
                set layer [$decoder getLayer]
                if {[llength $previous] == 2} {
                    set length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                    set layer_name [$layer getName]
                    if {$layer_name in {met1 met2} && $length <= $pin_drop} {
                        set dropped [expr {$dropped + $length}]
                    } else {
                        set net_total [expr {$net_total + $length}]
                        if {$layer_name in {met3 met4} && $rule_width >= 2 * [$layer getWidth]} {
                            set net_ruled [expr {$net_ruled + $length}]
                        }
                    }
                }
                set previous [list $x $y]
            }
    }
    set total [expr {$total + $net_total}]
    set ruled [expr {$ruled + $net_ruled}]
    if {$net_total > $net_ruled} {
        lappend worst [list [$net getName] [expr {($net_total - $net_ruled) / $units}] [expr {$net_total / $units}]]
    }
}

# RESULT
set lines {}
lappend lines "database $database"
lappend lines "trunk nets: [llength $trunks], unrouted: [llength $unrouted]"
set share [expr {$total > 0 ? 100.0 * $ruled / $total : 0.0}]
lappend lines [format "trunk length %.1f um, on met3/met4 with the double rule %.1f um (%.2f%%), pin drops left out %.1f um" \
    [expr {$total / $units}] [expr {$ruled / $units}] $share [expr {$dropped / $units}]]
set worst [lsort -real -decreasing -index 1 $worst]
if {[llength $worst] > 0} {
    lappend lines "nets with wire off the rule (um off, um total):"
    foreach entry [lrange $worst 0 9] {
        lappend lines [format "  %10.1f %10.1f  %s" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
    }
}
set failed 0
if {[llength $unrouted] > 0} {
    lappend lines "CHECK FAILED: unrouted trunk nets: [lrange $unrouted 0 9]"
    set failed 1
}
if {$share < $target_pct} {
    lappend lines [format "CHECK FAILED: trunk share %.2f%% below %.2f%%" $share $target_pct]
    set failed 1
} else {
    lappend lines "trunk rule met"
}
set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    set handle [open $report_file w]
    puts $handle $text
    close $handle
}
exit $failed
