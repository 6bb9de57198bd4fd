set stage_name eco
set input_db final/dfb.odb
source [file join [file dirname [file normalize [info script]]] corners.tcl]

# PARASITICS
# Sign-off's own extraction when it exists, else the flow's.
set slow_spef ""
if {[info exists ::env(ECO_SPEF)]} {
    set slow_spef $::env(ECO_SPEF)
}
if {$slow_spef ne ""} {
    read_spef -corner slow $slow_spef
    set fast_spef [string map {ss_100C_1v60 ff_n40C_1v95} $slow_spef]
    if {[file exists $fast_spef] && $fast_spef ne $slow_spef} {
        read_spef -corner fast $fast_spef
    } else {
        read_spef -corner fast $slow_spef
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
tee -file $stage_dir/before.rpt {report_wns -digits 3}
tee -append -file $stage_dir/before.rpt {report_tns -digits 3}
tee -append -file $stage_dir/before.rpt {report_worst_slack -min -digits 3}

# EDITS
# Each routed net's pins and their places are recorded, so that every net
# that the edits touch, including nets left behind by a removed buffer, loses
# its old wire.
proc pin_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]"
    }
    return [lsort $pins]
}

remove_fillers
set before [dict create]
set wired [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set wired [$net getName] [pin_signature $net]
    }
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# Unchanged cells are locked, so only new and resized cells move.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        incr changed
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

set rerouted 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $wired $name] && [$net getWire] ne "NULL" && [pin_signature $net] ne [dict get $wired $name]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_connect
global_route -end_incremental
puts "ECO: $changed cells new or resized, $rerouted routed nets changed"

# ROUTING
if {$changed > 0 || $rerouted > 0} {
    detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter 64 -verbose 1
    tee -file $stage_dir/antenna.rpt {check_antennas}
}
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
tee -file $stage_dir/after.rpt {report_wns -digits 3}
tee -append -file $stage_dir/after.rpt {report_tns -digits 3}
tee -append -file $stage_dir/after.rpt {report_worst_slack -min -digits 3}

write_db $stage_dir/dfb.odb
