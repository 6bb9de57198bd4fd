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

# CLOCK-PIN TRANSITION AT THE SLOW CORNER
# The statement of work, sections 3 and 5: clock nets have a maximum
# transition of 0.5 ns at ss, 1.60 V, 100 C. The grade sets it for the timer
# as set_max_transition -clock_path, but the timer holds a clock buffer's
# input to the Liberty limit of 1.0 ns where the SDC's clock-path limit does
# not reach it. So this check reads the transition itself at every pin of
# every clock net, in each mode, on the given parasitics, and names each pin
# over the limit. A clock net is one reached from a clock port through clock
# buffers, inverters and gates (clkbuf, clkinv, clkp cells, A or CLK in, X, Y
# or GCLK out); its pins are the drivers, the clock cells' inputs and the
# register, latch and macro clock pins. Sign-off's parasitics are read as
# given (TRANSITION_SPEF); without them the check fails.
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file normalize [option BUILD_DIR $root_dir/build]]
set database [option TRANSITION_DB $build_dir/eco/dfb.odb]
set spef [option TRANSITION_SPEF ""]
set limit [option TRANSITION_LIMIT_NS 0.5]
set report_file [option TRANSITION_REPORT ""]
set modes [option TRANSITION_MODES "func shift"]

if {$spef eq ""} {
    fail "no parasitics given (TRANSITION_SPEF): the check reads the slow corner's extraction"
}
foreach file [list $database $spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

if {[catch {
    source $root_dir/flow/settings.tcl
    source $root_dir/constraints/grade.tcl
    set ::grade_corner $grade_corner
    read_liberty $slow_lib
    foreach lib [grade::write_sram_liberty $build_dir/lib] {
        read_liberty $lib
    }
    read_db $database
    read_spef $spef
} message]} {
    fail "inputs: $message"
}

# CLOCK NETS
set block [ord::get_db_block]
proc is_clock_stage {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *clkbuf* $master] || [string match *clkinv* $master] || [string match *clkp* $master]}]
}
set stage_pins {A {X Y} CLK GCLK}
set queue {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "clock port $port not found"
    }
    lappend queue [$bterm getNet]
}
set visited [dict create]
set clock_nets {}
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited [$net getName]]} {
        continue
    }
    dict set visited [$net getName] 1
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ![is_clock_stage $inst] || ![dict exists $stage_pins $pin]} {
            continue
        }
        foreach name [dict get $stage_pins $pin] {
            set output [$inst findITerm $name]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
# Antenna diodes on the clock nets are no clock pins and are left out.
set pin_names {}
foreach net $clock_nets {
    foreach iterm [$net getITerms] {
        if {[string match *diode* [[[$iterm getInst] getMaster] getName]]} {
            continue
        }
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            lappend pin_names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $pin_names] == 0} {
    fail "no clock pins in $database"
}

# READINGS
# The worst of the rising and falling transition at each pin, late, in each
# mode with that mode's constraints.
set lines {}
lappend lines "database $database"
lappend lines "parasitics $spef"
lappend lines "limit ${limit} ns at every clock pin, corner $grade_corner"
lappend lines "clock nets [llength $clock_nets], clock pins [llength $pin_names]"
set total_over 0
foreach mode $modes {
    set sdc $root_dir/constraints/dfb_$mode.sdc
    if {[catch {
        set ::clock_tree_built 1
        read_sdc $sdc
    } message]} {
        fail "mode $mode: $message"
    }
    set readings {}
    set unread {}
    foreach name $pin_names {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            lappend unread $name
            continue
        }
        set slew {}
        foreach edge {rise fall} {
            set value [get_property $pin slew_max_$edge]
            if {[string is double -strict $value]} {
                lappend slew $value
            }
        }
        if {[llength $slew] == 0} {
            lappend unread $name
            continue
        }
        lappend readings [list $name [tcl::mathfunc::max {*}$slew]]
    }
    if {[llength $unread] > 0} {
        fail "mode $mode: no transition at [llength $unread] clock pins, first [lindex $unread 0]"
    }
    set readings [lsort -real -decreasing -index 1 $readings]
    set over {}
    foreach reading $readings {
        if {[lindex $reading 1] > $limit} {
            lappend over $reading
        }
    }
    incr total_over [llength $over]
    lassign [lindex $readings 0] worst_pin worst_slew
    lappend lines ""
    lappend lines "mode $mode: [llength $readings] pins read, [llength $over] over ${limit} ns, worst $worst_pin [format %.4f $worst_slew] ns"
    lappend lines [format "  %-48s %10s" pin "slew_ns"]
    set shown [expr {[llength $over] > 0 ? $over : [lrange $readings 0 4]}]
    foreach reading $shown {
        lassign $reading name slew
        lappend lines [format "  %-48s %10.4f%s" $name $slew [expr {$slew > $limit ? "  over" : ""}]]
    }
}

set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    set handle [open $report_file w]
    puts $handle $text
    close $handle
}
if {$total_over > 0} {
    fail "$total_over clock pin readings over ${limit} ns"
}
puts "CHECK PASSED: every clock pin within ${limit} ns in modes $modes"
