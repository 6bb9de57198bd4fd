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
# met1 or met2 of at most 5 um with an end within 5 um of one of the net's
# pins) are the only wire left out, because every pin must be reached on its
# own layer. Vias have no length. Short segments away from every pin count:
# on route-8's final database, 959 segments (1,368 um) of the 13,670 then
# left out lay more than 6 um from any pin of their net.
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

# RULE ON THE NETS
# A trunk net must carry a rule at least twice each layer's width on met3 and
# met4, so that a rule left off by a stage is caught even where its old wire
# still has the width.
proc has_double_rule {net} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} {
        return 0
    }
    foreach name {met3 met4} {
        set layer [$::tech findLayer $name]
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule eq "NULL" || [$layer_rule getWidth] < 2 * [$layer getWidth]} {
            return 0
        }
    }
    return 1
}
set unruled {}
foreach net $trunks {
    if {![has_double_rule $net]} {
        lappend unruled [$net getName]
    }
}

# LENGTHS
# whether either end of a segment lies within the pin drop of a pin box
proc near_pin {pins ends} {
    foreach box $pins {
        lassign $box x_min y_min x_max y_max
        foreach {x y} $ends {
            set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
            set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
            if {$dx + $dy <= $::pin_drop} {
                return 1
            }
        }
    }
    return 0
}
# the distance from the nearer end of a segment to the nearest pin box
proc pin_distance {pins ends} {
    set best {}
    foreach box $pins {
        lassign $box x_min y_min x_max y_max
        foreach {x y} $ends {
            set distance [expr {max($x_min - $x, 0, $x - $x_max) + max($y_min - $y, 0, $y - $y_max)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
    }
    return $best
}
# Off-rule wire on met1 and met2 by kind: a pin stub is a segment of at most
# 20 um with an end within 20 um of a pin of its net (the drops of at most
# 5 um are left out before), a detour is any other segment of at most 20 um,
# and a run is a longer segment.
set kind_limit [expr {20.0 * $units}]
set kinds {pin_stub detour run}
set kind_sums [dict create]
set layers {met1 met2 met3 met4}
set total 0.0
set ruled 0.0
set dropped 0.0
set drop_count 0
set unrouted {}
set short {}
set parts {}
proc tree_part {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return port
    }
    set name [[$driver getInst] getName]
    foreach {pattern part} {clk_trunk* trunk ring_clk_trunk trunk clk_spine_* spine clk_rib_* rib
                             clk_tap_* tap clk_pad_* pad eco_clock_repeater* "ECO repeater"} {
        if {[string match $pattern $name]} {
            return $part
        }
    }
    if {[string match *clkp* [[[$driver getInst] getMaster] getName]]} {
        return gate
    }
    return "ring tree and other"
}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend unrouted [$net getName]
        continue
    }
    set on [dict create]
    set off [dict create]
    foreach name $layers {
        dict set on $name 0.0
        dict set off $name 0.0
    }
    dict set off other 0.0
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set net_kinds {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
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
                set layer_name [$layer getName]
                set length 0
                if {[llength $previous] == 2} {
                    set length [expr {abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
                }
                if {$layer_name ni $layers} {
                    set layer_name other
                }
                if {$length > 0 && $layer_name in {met1 met2} && $length <= $pin_drop
                    && [near_pin $pins [concat $previous $x $y]]} {
                    set dropped [expr {$dropped + $length}]
                    incr drop_count
                } elseif {$length > 0 && $layer_name in {met3 met4} && $rule_width >= 2 * [$layer getWidth]} {
                    dict set on $layer_name [expr {[dict get $on $layer_name] + $length}]
                } elseif {$length > 0} {
                    dict set off $layer_name [expr {[dict get $off $layer_name] + $length}]
                    if {$layer_name in {met1 met2}} {
                        if {$length > $kind_limit} {
                            set kind run
                        } elseif {[llength $pins] > 0 && [pin_distance $pins [concat $previous $x $y]] <= $kind_limit} {
                            set kind pin_stub
                        } else {
                            set kind detour
                        }
                        lappend net_kinds $kind $length
                    }
                }
                set previous [list $x $y]
            }
    }
    set net_on [tcl::mathop::+ {*}[dict values $on]]
    set net_off [tcl::mathop::+ {*}[dict values $off]]
    set part [tree_part $net]
    foreach {kind length} $net_kinds {
        dict set kind_sums $part $kind [expr {([dict exists $kind_sums $part $kind] ? [dict get $kind_sums $part $kind] : 0.0) + $length}]
    }
    if {![dict exists $parts $part]} {
        dict set parts $part [dict create nets 0 on_met3 0.0 on_met4 0.0 off_met1 0.0 off_met2 0.0 off_met3 0.0 off_met4 0.0 off_other 0.0]
    }
    dict with parts $part {
        incr nets
        set on_met3 [expr {$on_met3 + [dict get $on met3]}]
        set on_met4 [expr {$on_met4 + [dict get $on met4]}]
        foreach name {met1 met2 met3 met4 other} {
            set off_$name [expr {[set off_$name] + [dict get $off $name]}]
        }
    }
    set total [expr {$total + $net_on + $net_off}]
    set ruled [expr {$ruled + $net_on}]
    if {$net_off > 0} {
        lappend short [list [$net getName] $net_off [expr {100.0 * $net_on / ($net_on + $net_off)}] $on $off]
    }
}

# RESULT
set lines {}
lappend lines "database $database"
lappend lines [format "trunk nets: %d, unrouted: %d, without the double rule: %d, with wire off the rule: %d" \
    [llength $trunks] [llength $unrouted] [llength $unruled] [llength $short]]
set share [expr {$total > 0 ? 100.0 * $ruled / $total : 0.0}]
lappend lines [format "trunk length %.1f um, on met3/met4 with the double rule %.1f um (%.2f%%)" \
    [expr {$total / $units}] [expr {$ruled / $units}] $share]
lappend lines [format "pin drops left out: %d segments, %.1f um" $drop_count [expr {$dropped / $units}]]
lappend lines "counting: each wire segment counts by its length on its layer. A via has no length, so a"
lappend lines [format "via stack counts nothing. A segment on met1 or met2 of at most %.1f um with an end within" $pin_drop_um]
lappend lines [format "%.1f um of one of the net's pins is taken as the drop to a cell pin and is left out of both" $pin_drop_um]
lappend lines "lengths. Any other segment on met1 or met2, on met3 or met4 with a rule narrower than twice"
lappend lines "the layer's width, or on another layer, counts as off the rule."
lappend lines ""
lappend lines "by part of the tree (um):"
lappend lines [format "%-20s %5s %7s %9s %9s %9s %9s %9s %9s %9s" part nets share on_met3 on_met4 off_met1 off_met2 off_met3 off_met4 off_other]
dict for {part sums} $parts {
    set part_on [expr {[dict get $sums on_met3] + [dict get $sums on_met4]}]
    set part_all $part_on
    foreach name {met1 met2 met3 met4 other} {
        set part_all [expr {$part_all + [dict get $sums off_$name]}]
    }
    set row [format "%-20s %5d %6.2f%%" $part [dict get $sums nets] [expr {$part_all > 0 ? 100.0 * $part_on / $part_all : 100.0}]]
    foreach key {on_met3 on_met4 off_met1 off_met2 off_met3 off_met4 off_other} {
        append row [format " %9.1f" [expr {[dict get $sums $key] / $units}]]
    }
    lappend lines $row
}
lappend lines ""
lappend lines "off-rule wire on met1 and met2 by kind (um): pin_stub, a segment of at most 20 um with an end"
lappend lines "within 20 um of a pin of its net; detour, any other segment of at most 20 um; run, a longer one"
lappend lines [format "%-20s %9s %9s %9s" part {*}$kinds]
set kind_total [dict create]
dict for {part sums} $parts {
    set row [format "%-20s" $part]
    foreach kind $kinds {
        set length [expr {[dict exists $kind_sums $part $kind] ? [dict get $kind_sums $part $kind] : 0.0}]
        dict set kind_total $kind [expr {([dict exists $kind_total $kind] ? [dict get $kind_total $kind] : 0.0) + $length}]
        append row [format " %9.1f" [expr {$length / $units}]]
    }
    lappend lines $row
}
set row [format "%-20s" all]
foreach kind $kinds {
    append row [format " %9.1f" [expr {[dict get $kind_total $kind] / $units}]]
}
lappend lines $row
if {[llength $short] > 0} {
    lappend lines ""
    lappend lines "trunk nets below 100%, by off-rule length (um):"
    lappend lines [format "%-40s %7s %9s %9s %9s %9s %9s %9s %9s" net share on_met3 on_met4 off_met1 off_met2 off_met3 off_met4 off_other]
    foreach entry [lsort -real -decreasing -index 1 $short] {
        lassign $entry name net_off net_share on off
        set row [format "%-40s %6.2f%%" $name $net_share]
        foreach name {met3 met4} {
            append row [format " %9.1f" [expr {[dict get $on $name] / $units}]]
        }
        foreach name [concat $layers other] {
            append row [format " %9.1f" [expr {[dict get $off $name] / $units}]]
        }
        lappend lines $row
    }
    lappend lines ""
}
set failed 0
if {[llength $unrouted] > 0} {
    lappend lines "CHECK FAILED: unrouted trunk nets: [lrange $unrouted 0 9]"
    set failed 1
}
if {[llength $unruled] > 0} {
    lappend lines "CHECK FAILED: trunk nets without the double rule: [lrange $unruled 0 9]"
    set failed 1
}
if {$share < $target_pct} {
    lappend lines [format "CHECK FAILED: trunk share %.2f%% below %.2f%%" $share $target_pct]
    set failed 1
}
if {!$failed} {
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
