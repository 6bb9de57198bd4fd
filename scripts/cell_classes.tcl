# Placed cells and their area by class, from a database (env DB), for the
# run records' size tables. Taps, fill and decap cells and the macros are
# counted apart; the other classes are the cells that sign-off counts.
#
#   synthesized   names from synthesis (hierarchical, $-names, _N_), kept
#                 through sizing; the RTL's clock gates count here
#   flow          cells that placement, repair and the ECO rounds add
#                 (rebuffer, split, wire, max_cap, input, output, sram_buffer,
#                 eco_repeater, scan port buffers and lockup latches)
#   antenna diode every diode_2
#   clock tree    the clock tree stage's and ECO balance's drivers, taps,
#                 pads, repeaters and gate clones
#   hold          hold repair's buffers and the hold delay cells
#   tie           conb_1
#
# The classes go by name, and the clock tree's are checked against a trace
# from the clock ports through buffers, inverters and clock gates. A cell
# that no rule takes, or a traced clock cell that the names put elsewhere,
# stops the script with an error.
#
#   DB=build/eco/dfb.odb openroad -no_init -no_splash -exit scripts/cell_classes.tcl
if {![info exists ::env(DB)] || ![file exists $::env(DB)]} {
    puts stderr "cell_classes: no database (set DB)"
    exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc class_of {name master} {
    if {[regexp {__(tapvpwrvgnd|fill|decap)} $master]} { return physical }
    if {[string match *__diode_2 $master]} { return "antenna diode" }
    if {[string match *__conb_1 $master]} { return tie }
    if {[regexp {^(hold[0-9]+|hold_delay_[0-9]+|eco_hold_[0-9]+)$} $name]} { return hold }
    if {[regexp {^(clk_|ring_clk_|clkbuf_|clkload|eco_clock_repeater_)} $name]
        || [regexp {_(clone|eco)[0-9]+$} $name]} { return "clock tree" }
    if {[regexp {[.$]} $name] || [regexp {^_[0-9]+_$} $name]} { return synthesized }
    if {[regexp {^(rebuffer|split|wire|max_cap|max_length|input|output|place|clone|sram_buffer_|eco_repeater_|scan_in_buffer_|scan_out_buffer_|scan_lockup_|load_slew|fanout)} $name]} {
        return flow
    }
    return ""
}

# Clock network: nets reached from the clock ports through buffers,
# inverters and clock gates' CLK pins.
set clock_cells {}
set queue {}
foreach port {clk ring_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts stderr "cell_classes: no port $port"
        exit 1
    }
    lappend queue [$bterm getNet]
}
set seen {}
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set through ""
        if {[regexp {__(clkbuf|buf|clkinv|inv|bufinv|clkdlybuf4s|dlygate|dlymetal)} $master] && $pin eq "A"} {
            set through [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
        } elseif {[regexp {__s?dlclkp} $master] && $pin eq "CLK"} {
            set through GCLK
        }
        if {$through eq ""} { continue }
        dict set clock_cells [$inst getName] 1
        lappend queue [[$inst findITerm $through] getNet]
    }
}

set counts {}
set areas {}
set flow_kinds {}
set unknown {}
set misplaced {}
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$inst getName]
    set class [class_of $name [$master getName]]
    if {$class eq ""} {
        lappend unknown "$name ([$master getName])"
        continue
    }
    if {[dict exists $clock_cells $name] && $class ni {"clock tree" synthesized}} {
        lappend misplaced "$name ($class)"
    }
    if {[dict exists $clock_cells $name] && $class eq "synthesized"
        && ![regexp {__s?dlclkp} [$master getName]]} {
        lappend misplaced "$name (synthesized, not a clock gate)"
    }
    dict incr counts $class
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] + $area : $area}]
    if {$class eq "flow"} {
        regsub {_?[0-9]+$} $name "" kind
        regsub {_[0-9]+$} $kind "" kind
        regsub {^sram_buffer_.*} $kind sram_buffer kind
        dict incr flow_kinds $kind
    }
}
if {[llength $unknown] > 0} {
    puts stderr "cell_classes: [llength $unknown] cells fit no class, first: [lrange $unknown 0 9]"
    exit 1
}
if {[llength $misplaced] > 0} {
    puts stderr "cell_classes: [llength $misplaced] traced clock cells classed elsewhere, first: [lrange $misplaced 0 9]"
    exit 1
}
set total 0
set total_area 0.0
puts [format "%-16s %8s %14s" class cells "area (um2)"]
foreach class {synthesized flow "antenna diode" "clock tree" hold tie} {
    set n [expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]
    set a [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
    incr total $n
    set total_area [expr {$total_area + $a}]
    puts [format "%-16s %8d %14.1f" $class $n $a]
}
puts [format "%-16s %8d %14.1f" "placed cells" $total $total_area]
set n [expr {[dict exists $counts physical] ? [dict get $counts physical] : 0}]
set a [expr {[dict exists $areas physical] ? [dict get $areas physical] : 0.0}]
puts [format "%-16s %8d %14.1f" "taps, fill, decap" $n $a]
puts [format "%-16s %8d" macros $macros]
puts "traced clock cells: [dict size $clock_cells]"
puts "flow cells by name:"
foreach {kind n} [lsort -stride 2 -index 1 -integer -decreasing $flow_kinds] {
    puts [format "  %-20s %8d" $kind $n]
}
