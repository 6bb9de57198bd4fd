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
set database [option SKEW_DB $build_dir/final/dfb.odb]
set spef [option SKEW_SPEF ""]
set skew_limit [option SKEW_LIMIT_NS 0.6]
set insertion_limit [option INSERTION_LIMIT_NS 3.5]
set report_file [option SKEW_REPORT ""]
set listed 5

# INPUTS
# Slow corner with the grade derates, as the specification reads skew.
if {[catch {
    source $root_dir/flow/settings.tcl
    source $root_dir/constraints/grade.tcl
    set ::grade_corner $grade_corner
    read_liberty $slow_lib
    foreach lib [grade::write_sram_liberty $build_dir/lib] {
        read_liberty $lib
    }
    if {![file readable $database]} {
        error "cannot read $database"
    }
    read_db $database
    set ::clock_tree_built 1
    read_sdc $root_dir/constraints/dfb_func.sdc
    kit_rc
} message]} {
    fail "inputs: $message"
}

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[catch {
    if {$spef ne ""} {
        if {![file readable $spef]} {
            error "cannot read $spef"
        }
        read_spef $spef
        set parasitics "SPEF $spef"
    } elseif {$routed} {
        # The timer sees the extraction only once its SPEF is read back
        extract_parasitics -ext_model_file [rcx_rules slow]
        file mkdir $build_dir/checks
        set extracted $build_dir/checks/clock_skew_extracted.spef
        write_spef $extracted
        read_spef $extracted
        set parasitics "extracted from the routed wires"
    } else {
        estimate_parasitics -placement
        set parasitics "estimated from placement"
    }
} message]} {
    fail "parasitics: $message"
}

# SINKS
# Every register, latch and macro clock pin. Arrivals are those of the rising
# clock edge, late and early, with derates.
set lines {}
lappend lines "database $database"
lappend lines "parasitics $parasitics"
lappend lines "limits: skew $skew_limit ns, insertion $insertion_limit ns"
set failures {}

# report_clock_skew -clocks fails in this build, so all clocks are read at once.
tee -quiet -variable skew_text {report_clock_skew -setup -digits 3}

foreach clock [get_clocks *] {
    set clock_name [get_name $clock]
    set sinks {}
    foreach pin [all_registers -clock_pins -clock $clock_name] {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq "" || abs($late) > 1e6} {
            lappend failures "$clock_name: no clock arrival at [get_full_name $pin]"
            continue
        }
        lappend sinks [list [get_full_name $pin] $late $early]
    }
    if {[llength $sinks] == 0} {
        lappend failures "$clock_name: no clock sinks"
        continue
    }
    set by_late [lsort -real -decreasing -index 1 $sinks]
    set by_early [lsort -real -increasing -index 2 $sinks]
    set insertion [lindex $by_late 0 1]
    lappend lines ""
    lappend lines [format "clock %s: %d sinks, insertion %.3f ns late, earliest %.3f ns" \
        $clock_name [llength $sinks] $insertion [lindex $by_early 0 2]]
    lappend lines "  latest sinks"
    foreach sink [lrange $by_late 0 [expr {$listed - 1}]] {
        lappend lines [format "    %8.3f  %s" [lindex $sink 1] [lindex $sink 0]]
    }
    lappend lines "  earliest sinks"
    foreach sink [lrange $by_early 0 [expr {$listed - 1}]] {
        lappend lines [format "    %8.3f  %s" [lindex $sink 2] [lindex $sink 0]]
    }
    if {$insertion > $insertion_limit} {
        lappend failures [format "%s: insertion %.3f ns over %.3f ns at %s" \
            $clock_name $insertion $insertion_limit [lindex $by_late 0 0]]
    }

    # Skew over launch and capture pairs joined by a path, late launch against
    # early capture less reconvergence pessimism. The timer adds the setup
    # uncertainty to its figure, which is taken out again here.
    set source ""
    set target ""
    set uncertainty 0.0
    set skew ""
    set current ""
    foreach line [split $skew_text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> current]} {
            continue
        }
        if {$current ne $clock_name} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+source latency\s+(\S+)} $line -> value pin]} {
            set source "$pin at $value ns"
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+target latency\s+(\S+)} $line -> value pin]} {
            set target "$pin at [expr {-$value}] ns"
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+clock uncertainty} $line -> value]} {
            set uncertainty $value
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value]} {
            set skew [expr {$value - $uncertainty}]
        }
    }
    if {$skew eq ""} {
        lappend failures "$clock_name: the timer reports no skew"
        continue
    }
    lappend lines [format "  skew %.3f ns, worst pair: launch %s, capture %s" $skew $source $target]
    if {$skew > $skew_limit} {
        lappend failures [format "%s: skew %.3f ns over %.3f ns" $clock_name $skew $skew_limit]
    }
}

# RESULT
foreach failure $failures {
    lappend lines "CHECK FAILED: $failure"
}
if {[llength $failures] == 0} {
    lappend lines "clock skew and insertion within limits"
}
set text [join $lines "\n"]
puts $text
if {$report_file ne ""} {
    set handle [open $report_file w]
    puts $handle $text
    close $handle
}
exit [expr {[llength $failures] > 0}]
