# Worst hold slack between the two clock domains in shift mode at the fast
# corner, for the integration notes' clock table: an OpenSTA session on the
# ECO stage's database with the fast-corner SPEF of a sign-off run and the
# shift SDC with its grade, one corner loaded, as sign-off times it. Also
# prints the worst hold within each clock, to compare with sign-off's own.
# Fails on a missing input, a partly annotated net, an annotation report
# without its counts, or a clock pair without a path.
#
#   CROSS_DB=build/eco/dfb.odb CROSS_SPEF=build/signoff-full/parasitics/ff_n40C_1v95.spef \
#       openroad -no_init -no_splash -exit scripts/cross_hold.tcl
proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "CROSS HOLD FAILED: $message"
    exit 1
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file normalize [option BUILD_DIR $root_dir/build]]
set database [option CROSS_DB $build_dir/eco/dfb.odb]
set spef [option CROSS_SPEF $build_dir/signoff-full/parasitics/ff_n40C_1v95.spef]
set corner ff_n40C_1v95

if {[catch {
    source $root_dir/flow/settings.tcl
    source $root_dir/constraints/grade.tcl
    set_thread_count [option THREADS 2]
    set slow_corner $grade_corner
    set ::grade_corner $corner
    read_liberty [string map [list $slow_corner $corner] $slow_lib]
    foreach lib [grade::write_sram_liberty $build_dir/lib] {
        read_liberty $lib
    }
    foreach path [list $database $spef] {
        if {![file readable $path]} {
            error "cannot read $path"
        }
    }
    read_db $database
    set ::clock_tree_built 1
    kit_rc
    read_spef $spef
    read_sdc $root_dir/constraints/dfb_shift.sdc
} message]} {
    fail "inputs: $message"
}

# The SPEF must cover every driver that sign-off's annotation covers: the
# report's counts are printed, and a partly annotated net fails
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no driver counts in the annotation report"
}
if {$partial > 0} {
    fail "$partial partially unannotated drivers in $spef"
}

puts "database $database"
puts "parasitics $spef"
puts "mode shift, corner $corner, $unannotated unannotated drivers (none partially)"
foreach {launch capture} {clk ring_clk ring_clk clk clk clk ring_clk ring_clk} {
    set path [lindex [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min -group_path_count 1 -sort_by_slack] 0]
    if {$path eq ""} {
        fail "no hold path from $launch to $capture"
    }
    puts [format "hold %-8s -> %-8s %+.4f ns  %s -> %s" $launch $capture [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
