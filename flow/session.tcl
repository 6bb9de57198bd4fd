set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]
set build_dir [file normalize $::env(BUILD_DIR)]
source $flow_dir/settings.tcl
source $root_dir/constraints/grade.tcl

set_thread_count $::env(THREADS)

# Scan enable and test mode stay free in the flow's timing (see the func SDC)
set flow_test_free 1

# LIBERTY
# The slow corner only: placement is judged there, and the derates in the
# grade script hold one corner per session.
read_liberty $slow_lib
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty $lib
}
