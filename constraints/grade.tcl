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

# DERATES AND LIMITS
proc grade::apply {} {
    variable sram_masters

    if {[grade::role] eq "slow"} {
        # 5% OCV times the 8% end-of-life aging
        set cell_late 1.134
        set sram_late 1.188
    } else {
        set cell_late 1.05
        set sram_late 1.10
    }
    set_timing_derate -cell_delay -late $cell_late
    set_timing_derate -cell_delay -early 0.95
    set_timing_derate -net_delay -late 1.05
    set_timing_derate -net_delay -early 0.95

    # SRAMs have a typical view only, so they carry 10% OCV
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

    set_max_transition 1.0 [current_design]
    set_max_transition -clock_path 0.5 [all_clocks]
}

# Applied when the SDC sources this file, once a design is linked
if {[sta::network_is_linked]} {
    grade::apply
}
