# One corner a session: with several loaded, every timing model would get the
# slow corner's clock-to-output and hide hold misses in the parent.
source [file join [file dirname [file normalize [info script]]] setup.tcl]
open_stage views

set corner $::env(VIEW_CORNER)
set slow_corner $grade_corner
set ::grade_corner $corner
read_liberty [string map [list $slow_corner $corner] $slow_lib]
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty $lib
}
read_db $build_dir/eco/dfb.odb

set ::clock_tree_built 1
kit_rc

# SHIFT SDC
# The shift mode's clocks and cases would replace the functional ones, which
# OpenSTA cannot unset, so that SDC is written in a session of its own, on
# the parasitics that the slow corner's session wrote.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
    read_spef $stage_dir/dfb_$corner.spef
    read_sdc $root_dir/constraints/dfb_shift.sdc
    write_sdc -no_timestamp $stage_dir/dfb_shift.sdc
    exit
}

# PARASITICS
# The kit's rules for the corner, as sign-off extracts
# The timer sees the extraction only once its SPEF is read back: with
# extract_parasitics alone, the models of the first views run had no wire.
extract_parasitics -ext_model_file [rcx_rules $corner]
write_spef $stage_dir/dfb_$corner.spef
read_spef $stage_dir/dfb_$corner.spef

# SDC
# Read on the parasitics, so that the port budgets count from the register
# that sign-off picks (at_mean_arrival). Read before them, route-8's func SDC
# named other reference pins than sign-off's. Both SDCs are written before
# the ports' drivers are taken off for the models.
read_sdc $root_dir/constraints/dfb_func.sdc
if {$corner eq $slow_corner} {
    write_sdc -no_timestamp $stage_dir/dfb_func.sdc
}

# The parent adds its own drivers, which the model would otherwise count into every arc.
# set_drive alone leaves the SDC's driving cells in place (clkbuf_8 added
# 0.20 ns at the clk port at the slow corner), so each is replaced by none.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL [sta::parse_rise_fall_flags {}] [sta::parse_min_max_all_flags {}]
}
set_drive 0 [all_inputs]

# VIEWS
# The model is written after a timing update on the whole SDC. Written on the
# session's first update with parasitics, which the model's own port loads
# and derates are set aside for, route-8's filt_valid arc at the slow corner
# came out 73 ps faster than the block times in a session of its own.
report_worst_slack -max
write_timing_model -library_name dfb_$corner $stage_dir/dfb_$corner.lib
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/dfb.lef
}
