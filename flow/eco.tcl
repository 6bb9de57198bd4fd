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
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.05 -allow_setup_violations

# HOLD DELAY CELLS
# repair_timing stopped on some hold endpoints without adding a buffer
# (RSZ-0064), so each endpoint still short of hold gets a delay cell at its
# pin where its setup slack can take it. Up to three passes.
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set delay_count 0
for {set pass 0} {$pass < 3} {incr pass} {
    set short {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path_end endpoint]
        if {[get_property $pin slack_max] > 1.5} {
            lappend short $pin
        }
    }
    if {[llength $short] == 0} {
        break
    }
    foreach pin $short {
        incr delay_count
        insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] \
            -buffer_name eco_hold_$delay_count -net_name eco_hold_net_$delay_count
    }
}
puts "ECO: $delay_count hold delay cells"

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

global_connect
# Congestion is left to detailed routing
global_route -end_incremental -allow_congestion
puts "ECO: $changed cells new or resized"

# ROUTING
# The detailed router cannot read back some of its own wrong-way jogs
# (DRT-1010, non-orthogonal wire) on a routed database, so after any edit
# every signal wire goes and the design is routed again from the guides.
if {$changed > 0} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    route_in_detail $stage_dir/drc.rpt
}
tee -file $stage_dir/antenna.rpt {check_antennas}
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
tee -file $stage_dir/after.rpt {report_wns -digits 3}
tee -append -file $stage_dir/after.rpt {report_tns -digits 3}
tee -append -file $stage_dir/after.rpt {report_worst_slack -min -digits 3}

write_db $stage_dir/dfb.odb
