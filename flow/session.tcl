source [file join [file dirname [file normalize [info script]]] setup.tcl]

# Scan enable and test mode stay free in the flow's timing (see the func SDC)
set flow_test_free 1

# LIBERTY
# The slow corner only: placement is judged there, and the derates in the
# grade script hold one corner per session.
read_liberty $slow_lib
foreach lib [grade::write_sram_liberty $build_dir/lib] {
    read_liberty $lib
}
