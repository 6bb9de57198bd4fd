set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings.tcl
source $root_dir/constraints/grade.tcl
set_thread_count $::env(THREADS)

# FAST CORNER LIBERTY
set fast_corner ff_n40C_1v95
set fast_lib [string map [list $grade_corner $fast_corner] $slow_lib]

# STAGE FOLDER AND DATABASE
proc open_stage {name} {
    global build_dir stage_dir
    set stage_dir $build_dir/$name
    file mkdir $stage_dir
}

proc read_stage_db {path} {
    global build_dir block dont_use_cells
    read_db $build_dir/$path
    set block [ord::get_db_block]
    foreach pattern $dont_use_cells {
        set_dont_use [get_lib_cells */sky130_fd_sc_hd__$pattern]
    }
}
