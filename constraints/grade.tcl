namespace eval grade {
    variable sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}

    # Limit on the SRAM addr and wmask pins, met by a buffer placed beside each pin
    variable sram_pin_transition 0.15
}

# CORNER
proc grade::role {} {
    if {[info exists ::env(SIGNOFF_ROLE)] && $::env(SIGNOFF_ROLE) ne ""} {
        return $::env(SIGNOFF_ROLE)
    }
    set corner ""
    if {[info exists ::env(SIGNOFF_CORNER)]} {
        set corner $::env(SIGNOFF_CORNER)
    } elseif {[info exists ::grade_corner]} {
        set corner $::grade_corner
    }
    switch -glob -- $corner {
        ss_* { return slow }
        tt_* { return typical }
        ff_* { return fast }
    }
    error "grade: no corner known; set SIGNOFF_ROLE, SIGNOFF_CORNER or ::grade_corner"
}

# RUN-TIME SRAM LIBERTY
# The kit's views limit addr and wmask pins to 0.04 ns, which no cell meets and
# which stops repair_design. The copy holds them to our own limit instead,
# because OpenSTA takes set_max_transition on a design, port or clock, never
# on a pin. Sign-off reads the kit's views and holds those pins to the design
# limit of 1.0 ns.
proc grade::write_sram_liberty {folder} {
    variable sram_masters
    variable sram_pin_transition
    file mkdir $folder
    set written {}
    foreach master $sram_masters {
        set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/${master}_TT_1p8V_25C.lib
        set handle [open $source]
        set text [read $handle]
        close $handle
        set removed [regsub -all {max_transition\s*:\s*0\.04\s*;} $text "max_transition : $sram_pin_transition ;" text]
        if {$removed == 0} {
            error "grade: no 0.04 ns pin limit found in $source"
        }
        set copy [file join $folder [file tail $source]]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        lappend written $copy
    }
    return $written
}

# RUN-TIME SRAM LEF
# The kit's SRAM LEFs state no antenna gate area, so the router would see no
# antenna limit on a net into a macro pin. The copy gives each input pin
# 0.06 um2 of gate, so antenna repair protects those nets too.
proc grade::write_sram_lef {folder} {
    variable sram_masters
    file mkdir $folder
    set written {}
    foreach master $sram_masters {
        set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$master.lef
        set handle [open $source]
        set text [read $handle]
        close $handle
        set added [regsub -all {(\n[ \t]*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
        if {$added == 0} {
            error "grade: no input pin found in $source"
        }
        set copy [file join $folder $master.lef]
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        lappend written $copy
    }
    return $written
}

# CLOCK RULE
# Double width and double spacing on met3 and met4, from the technology LEF.
proc grade::create_clock_ndr {{name clock_double}} {
    set tech [[ord::get_db] getTech]
    set units [$tech getDbUnitsPerMicron]
    set widths {}
    set spacings {}
    foreach layer_name {met3 met4} {
        set layer [$tech findLayer $layer_name]
        lappend widths $layer_name [expr {2.0 * [$layer getWidth] / $units}]
        lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $units}]
    }
    create_ndr -name $name -width $widths -spacing $spacings
    return $name
}

# SRAM SLOW-CORNER SCALE
# The SRAMs have a typical view only, so their delays and checks at the slow
# corner are scaled by the ratio of the kit's own cells between the two
# corners. Their delays then carry the 10% OCV of a typical-only instance and
# the aging. The ratio is the mean over a few gates of their first rise and
# fall delay tables, read at 0.1 ns and 10 fF.
proc grade::interpolate {axis value} {
    set last [expr {[llength $axis] - 2}]
    for {set i 0} {$i < $last && [lindex $axis [expr {$i + 1}]] < $value} {incr i} {}
    set low [lindex $axis $i]
    set high [lindex $axis [expr {$i + 1}]]
    return [list $i [expr {($value - $low) / ($high - $low)}]]
}

proc grade::table_delay {text cell table slew load} {
    set start [string first "cell (\"sky130_fd_sc_hd__$cell\")" $text]
    if {$start < 0} {
        error "grade: cell $cell not found"
    }
    set at [string first "$table (" $text $start]
    set end [string first "\}" $text $at]
    if {$at < 0 || $end < 0} {
        error "grade: no $table table for $cell"
    }
    set body [string range $text $at $end]
    if {![regexp {index_1\("([^"]*)"\).*index_2\("([^"]*)"\).*values\((.*)\)} $body -> index_1 index_2 values]} {
        error "grade: cannot read the $table table of $cell"
    }
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $values] {
        lappend rows [lmap entry [split [string trim $row {"}] ,] {string trim $entry}]
    }
    lassign [grade::interpolate [lmap entry [split $index_1 ,] {string trim $entry}] $slew] row row_part
    lassign [grade::interpolate [lmap entry [split $index_2 ,] {string trim $entry}] $load] column column_part
    set corner_values {}
    foreach r [list $row [expr {$row + 1}]] {
        foreach c [list $column [expr {$column + 1}]] {
            lappend corner_values [lindex $rows $r $c]
        }
    }
    lassign $corner_values v00 v01 v10 v11
    set low [expr {$v00 + ($v01 - $v00) * $column_part}]
    set high [expr {$v10 + ($v11 - $v10) * $column_part}]
    return [expr {$low + ($high - $low) * $row_part}]
}

proc grade::sram_slow_scale {} {
    set folder $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
    foreach corner {ss_100C_1v60 tt_025C_1v80} {
        set handle [open $folder/sky130_fd_sc_hd__$corner.lib]
        set text($corner) [read $handle]
        close $handle
    }
    set ratios {}
    foreach cell {inv_2 buf_2 nand2_2 nor2_2 and2_2} {
        foreach table {cell_rise cell_fall} {
            set slow [grade::table_delay $text(ss_100C_1v60) $cell $table 0.1 0.01]
            set typical [grade::table_delay $text(tt_025C_1v80) $cell $table 0.1 0.01]
            lappend ratios [expr {$slow / $typical}]
        }
    }
    return [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
}

# DERATES AND LIMITS
proc grade::apply {} {
    variable sram_masters

    set sram_scale 1.0
    if {[grade::role] eq "slow"} {
        # Cells: 5% OCV times the 8% end-of-life aging.
        # SRAMs: the corner ratio times 10% OCV times the aging.
        set cell_late 1.134
        set sram_scale [grade::sram_slow_scale]
        set sram_late [expr {$sram_scale * 1.10 * 1.08}]
    } else {
        set cell_late 1.05
        set sram_late 1.10
    }
    set_timing_derate -cell_delay -late $cell_late
    set_timing_derate -cell_delay -early 0.95
    set_timing_derate -net_delay -late 1.05
    set_timing_derate -net_delay -early 0.95

    # SRAMs have a typical view only, so they carry 10% OCV at every corner
    set sram_cells {}
    foreach master $sram_masters {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells] == 0} {
            error "grade: SRAM $master is not loaded"
        }
        lappend sram_cells {*}$cells
    }
    set_timing_derate -cell_delay -late $sram_late $sram_cells
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_check -late $sram_scale $sram_cells

    set_max_transition 1.0 [current_design]
    set_max_transition -clock_path 0.5 [all_clocks]
}

# Applied when the SDC sources this file, once a design is linked
if {[sta::network_is_linked]} {
    grade::apply
}
