# One corner a session: with several loaded, every timing model would get the
# slow corner's clock-to-output and hide hold misses in the parent.
set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings.tcl
source $root_dir/constraints/grade.tcl
set_thread_count $::env(THREADS)
set stage_dir $build_dir/views
file mkdir $stage_dir

set corner $::env(VIEW_CORNER)
set slow_corner $grade_corner
set ::grade_corner $corner
read_liberty [string map [list $slow_corner $corner] $slow_lib]
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty $lib
}
read_db $build_dir/eco/dfb.odb

set ::clock_tree_built 1
read_sdc $root_dir/constraints/dfb_func.sdc

# The parent adds its own drivers, which the model would otherwise count into every arc.
set_drive 0 [all_inputs]
kit_rc

# PARASITICS
# The kit's rules for the corner, as sign-off extracts
# The timer sees the extraction only once its SPEF is read back: with
# extract_parasitics alone, the models of the first views run had no wire.
extract_parasitics -ext_model_file [rcx_rules $corner]
write_spef $stage_dir/dfb_$corner.spef
read_spef $stage_dir/dfb_$corner.spef

# VIEWS
write_timing_model -library_name dfb_$corner $stage_dir/dfb_$corner.lib
if {$corner eq $slow_corner} {
    write_abstract_lef -bloat_occupied_layers $stage_dir/dfb.lef
    write_sdc -no_timestamp $stage_dir/dfb_func.sdc
}
