source [file join [file dirname [file normalize [info script]]] session.tcl]
set stage_dir $build_dir/pdn
file mkdir $stage_dir

read_db $build_dir/floorplan/dfb.odb
set block [ord::get_db_block]

# CORE GRID
# Followpins on met1, met4 straps upright and met5 straps across the whole die.
# The met5 straps run to the die edge, where the chip grid feeds them.
set_voltage_domain -name CORE -power VPWR -ground VGND
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each macro and drop onto its met4 ring.
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# CHECKS
foreach net {VPWR VGND} {
    check_power_grid -net $net
}

# FEED POINTS
# One point at each end of every met5 strap, 1 um inside the die.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set handle [open $stage_dir/power_sources.toml w]
foreach net {VPWR VGND} {
    set points {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "met5"} {
                continue
            }
            if {[$shape xMin] > [$die xMin] || [$shape xMax] < [$die xMax]} {
                continue
            }
            set y [expr {([$shape yMin] + [$shape yMax]) / 2.0 / $units}]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$die xMin] / double($units) + 1.0}] $y]
            lappend points [format {["met5", %.2f, %.2f]} [expr {[$die xMax] / double($units) - 1.0}] $y]
        }
    }
    puts $handle "sources.$net = \[[join $points {, }]\]"
}
close $handle

write_db $stage_dir/dfb.odb
