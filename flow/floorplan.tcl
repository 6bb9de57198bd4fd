source [file join [file dirname [file normalize [info script]]] session.tcl]
set stage_dir $build_dir/floorplan
file mkdir $stage_dir

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
# The SRAMs' run-time LEF copies carry the antenna gate area of their inputs
foreach lef [grade::write_sram_lef $build_dir/lib] {
    read_lef $lef
}
read_verilog $build_dir/synth/dfb.v
link_design dfb
read_sdc $root_dir/constraints/dfb_func.sdc

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive. SCE joins scan_en and SCD
# takes the flop's own Q until the chains are stitched, so the placed netlist
# carries the scan mux, its load and the enable tree.
set scan_enable [$block findNet scan_en]
set scan_count 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> flop]} {
        continue
    }
    set scan_master [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$scan_master eq "NULL"} {
        error "no scan twin for $master_name ([$inst getName])"
    }
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} {
        set q_net [[$inst findITerm Q_N] getNet]
    }
    [$scan_inst findITerm SCD] connect $q_net
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr scan_count
}
puts "scan flops: $scan_count"

# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set predicted_area [expr {$cell_area * $cell_area_growth}]
set core_area [expr {($predicted_area + $macro_area) / $target_utilization}]

set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [microns [$site_object getWidth]]
set row_height [microns [$site_object getHeight]]
set sized_width [expr {round(sqrt($core_area * $aspect_ratio) / $site_width) * $site_width}]
set sized_height [expr {round($sized_width / $aspect_ratio / $row_height) * $row_height}]
set core_width $frozen_core_width
set core_height $frozen_core_height
if {abs(round($core_width / $site_width) * $site_width - $core_width) > 1e-6 ||
    abs(round($core_height / $row_height) * $row_height - $core_height) > 1e-6} {
    error "frozen core $core_width x $core_height um is off the site grid"
}
puts [format "core sized for %.0f%%: %.2f x %.2f um; frozen outline kept: %.2f x %.2f um, predicted utilization %.1f%%" \
    [expr {100.0 * $target_utilization}] $sized_width $sized_height $core_width $core_height \
    [expr {100.0 * ($predicted_area + $macro_area) / ($core_width * $core_height)}]]

set row_master [[ord::get_db] findMaster [lindex $sram_masters 0]]
set row_width [expr {4 * [microns [$row_master getWidth]] + 3 * $macro_gap}]
if {$core_width < $row_width + 2 * ($macro_halo + 20.0)} {
    error "core width $core_width um leaves no room beside the macro rows ($row_width um)"
}

set core_x0 [expr {round($die_margin / $site_width) * $site_width}]
set core_y0 [expr {round($die_margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_x1 + $core_x0}] [expr {$core_y1 + $core_y0}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/make_tracks.tcl

odb::dbDoubleProperty_create $block predicted_cell_area $predicted_area
puts [format "synthesized cells %.0f um2, predicted placed %.0f um2, macros %.0f um2" \
    $cell_area $predicted_area $macro_area]
puts [format "core %.2f x %.2f um" $core_width $core_height]

# MACROS
# Found by master and by the wrapper instance that holds them.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> wrapper]} {
        error "macro [$inst getName] sits in no wrapper"
    }
    if {[dict exists $macros $wrapper]} {
        error "two macros in $wrapper"
    }
    dict set macros $wrapper $inst
}
foreach wrapper [concat $north_row $south_row $band_macro] {
    if {![dict exists $macros $wrapper]} {
        error "macro $wrapper not found"
    }
}

set top_pitch [expr {round($macro_top_pitch * $units)}]
set top_offset [expr {round($macro_top_offset * $units)}]
proc snap_top {top pitch offset} {
    return [expr {int(floor(double($top - $offset) / $pitch)) * $pitch + $offset}]
}

# The location set is the origin, which a mirrored macro does not have at its
# lower left corner, so the bounding box is measured and the origin corrected.
proc place_at {inst orient x y} {
    $inst setOrient $orient
    $inst setLocation $x $y
    set box [$inst getBBox]
    $inst setLocation [expr {2 * $x - [$box xMin]}] [expr {2 * $y - [$box yMin]}]
    $inst setPlacementStatus FIRM
}

set site_dbu [$site_object getWidth]
set core [$block getCoreArea]
set macro_width [[[dict get $macros cov0] getMaster] getWidth]
set macro_height [[[dict get $macros cov0] getMaster] getHeight]
set gap [expr {round($macro_gap * $units)}]
set row_dbu [expr {4 * $macro_width + 3 * $gap}]
set row_x0 [expr {([$core xMin] + [$core xMax] - $row_dbu) / 2}]
set row_x0 [expr {[$core xMin] + (($row_x0 - [$core xMin]) / $site_dbu) * $site_dbu}]
set inset [expr {round($row_inset * $units)}]

set north_top [snap_top [expr {[$core yMax] - $inset}] $top_pitch $top_offset]
set south_top [snap_top [expr {[$core yMin] + $inset + $macro_height + $top_pitch / 2}] $top_pitch $top_offset]
set row_bottom [dict create north [expr {$north_top - $macro_height}] south [expr {$south_top - $macro_height}]]

foreach row {north south} names [list $north_row $south_row] {
    set y [dict get $row_bottom $row]
    set x $row_x0
    foreach name $names {
        place_at [dict get $macros $name] [dict get $macro_orient $name] $x $y
        set x [expr {$x + $macro_width + $gap}]
    }
    # soft blockage over each channel inside the row
    for {set i 1} {$i < 4} {incr i} {
        set x1 [expr {$row_x0 + $i * $macro_width + ($i - 1) * $gap}]
        set soft [odb::dbBlockage_create $block $x1 $y [expr {$x1 + $gap}] [expr {$y + $macro_height}]]
        $soft setSoft
    }
}

set scratch [dict get $macros $band_macro]
set scratch_width [[$scratch getMaster] getWidth]
set scratch_height [[$scratch getMaster] getHeight]
set band_middle [expr {($south_top + [dict get $row_bottom north]) / 2}]
set scratch_top [snap_top [expr {$band_middle + $scratch_height / 2 + $top_pitch / 2}] $top_pitch $top_offset]
set scratch_x [expr {([$core xMin] + [$core xMax] - $scratch_width) / 2}]
set scratch_x [expr {[$core xMin] + (($scratch_x - [$core xMin]) / $site_dbu) * $site_dbu}]
place_at $scratch [dict get $macro_orient $band_macro] $scratch_x [expr {$scratch_top - $scratch_height}]

# ROWS AND TAPS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
tapcell -distance $tap_distance -tapcell_master $tap_master

# SUPPLIES
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

# PINS
# Stream and filter pins face the band, where ingest and the output queue sit.
# The clock enters at the middle of the south edge, below the centre gap.
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}
set band_low [expr {[microns $south_top] + 20.0}]
set band_high [expr {[microns [dict get $row_bottom north]] - 20.0}]
set die_width [microns [[$block getDieArea] xMax]]
set die_height [microns [[$block getDieArea] yMax]]
set middle [expr {$die_width / 2}]
set edge_region {west left east right north top south bottom}
foreach {edge patterns} $port_edges {
    set side [dict get $edge_region $edge]
    if {$edge in {west east}} {
        set span "$band_low-$band_high"
    } else {
        set span "[expr {$die_width * 0.1}]-[expr {$die_width * 0.9}]"
    }
    set names [ports_matching $patterns]
    if {$edge eq "south"} {
        set names [lsearch -all -inline -not -exact $names clk]
        set_io_pin_constraint -pin_names clk -region bottom:[expr {$middle - 20.0}]-[expr {$middle + 20.0}]
    }
    set_io_pin_constraint -pin_names $names -region $side:$span
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# REPORTS
report_design_area
write_db $stage_dir/dfb.odb
