set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {message} {
    lappend ::failures $message
}
proc microns {value} {
    return [expr {double($value) / $::units}]
}

# OUTLINE
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.02} {
    fail [format "aspect ratio %.3f, planned %.2f" $aspect $aspect_ratio]
}

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set property [odb::dbDoubleProperty_find $block predicted_cell_area]
if {$property eq "NULL"} {
    fail "no predicted cell area recorded by the floorplan"
} else {
    set sizing [expr {([$property getValue] + $macro_area) / $core_area}]
    if {abs($sizing - $target_utilization) > 0.02} {
        fail [format "utilization at floorplan sizing %.1f%%, planned %.0f%%" [expr {100 * $sizing}] [expr {100 * $target_utilization}]]
    }
    puts [format "utilization at sizing %.1f%%" [expr {100 * $sizing}]]
}
puts [format "core %.2f x %.2f um, aspect %.3f, placed utilization %.1f%%" \
    $core_width $core_height $aspect [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^([A-Za-z0-9_]+)[./]} [$inst getName] -> wrapper]} {
        dict set macros $wrapper $inst
    }
}
foreach {name orient} $macro_orient {
    if {![dict exists $macros $name]} {
        fail "macro $name missing"
        continue
    }
    set inst [dict get $macros $name]
    if {[$inst getOrient] ne $orient} {
        fail "macro $name is [$inst getOrient], planned $orient"
    }
    set top [expr {[[$inst getBBox] yMax] - round($macro_top_offset * $units)}]
    if {$top % round($macro_top_pitch * $units) != 0} {
        fail "macro $name top edge is off the $macro_top_pitch um pitch"
    }
}

set tolerance [expr {round(20.0 * $units)}]
foreach row {north south} names [list $north_row $south_row] {
    set previous_x ""
    foreach name $names {
        if {![dict exists $macros $name]} {
            continue
        }
        set box [[dict get $macros $name] getBBox]
        if {$row eq "north"} {
            set inset [expr {[$core yMax] - [$box yMax]}]
        } else {
            set inset [expr {[$box yMin] - [$core yMin]}]
        }
        if {abs($inset - round($row_inset * $units)) > $tolerance} {
            fail [format "macro %s is %.1f um inside the core, planned %.0f" $name [microns $inset] $row_inset]
        }
        if {$previous_x ne ""} {
            set gap [expr {[$box xMin] - $previous_x}]
            if {abs($gap - round($macro_gap * $units)) > $tolerance} {
                fail [format "macro %s stands %.1f um from its west neighbour, planned %.0f" $name [microns $gap] $macro_gap]
            }
        }
        set previous_x [$box xMax]
    }
}

if {[dict exists $macros $band_macro] && [dict exists $macros [lindex $south_row 0]] && [dict exists $macros [lindex $north_row 0]]} {
    set box [[dict get $macros $band_macro] getBBox]
    set band_low [[[dict get $macros [lindex $south_row 0]] getBBox] yMax]
    set band_high [[[dict get $macros [lindex $north_row 0]] getBBox] yMin]
    if {[$box yMin] < $band_low || [$box yMax] > $band_high} {
        fail "macro $band_macro is outside the band between the rows"
    }
}

# KEEP-OUTS
set halo [expr {round($macro_halo * $units) - 1}]
foreach name [dict keys $macros] {
    set box [[dict get $macros $name] getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] &&
            [$row_box yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$row_box yMax]} {
            fail "row [$row getName] lies inside the halo of $name"
            break
        }
    }
}
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft < 6} {
    fail "$soft soft blockages, planned one in each of the six channels inside the rows"
}

# PORTS
foreach {edge patterns} $port_edges {
    foreach pattern $patterns {
        set matched 0
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            incr matched
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set on_edge [dict get [list \
                    west [expr {[$box xMin] == [$die xMin]}] \
                    east [expr {[$box xMax] == [$die xMax]}] \
                    north [expr {[$box yMax] == [$die yMax]}] \
                    south [expr {[$box yMin] == [$die yMin]}]] $edge]
                if {!$on_edge} {
                    fail "port [$bterm getName] is not on the $edge edge"
                }
            }
        }
        if {$matched == 0} {
            fail "no port matches $pattern"
        }
    }
}

# LAYERS
set top_level [[[$block getTech] findLayer $signal_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                fail "port [$bterm getName] is on [[$box getTechLayer] getName]"
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            incr high_wires
        }
    }
}
if {$high_wires > 0} {
    fail "$high_wires signal wire shapes above $signal_top_layer"
}

# SCAN FLOPS
set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__df} $master]} {
        incr plain
    } elseif {[regexp {^sky130_fd_sc_hd__s(df|edf)} $master]} {
        incr scan
    }
}
if {$plain > 0 || $scan == 0} {
    fail "$plain flops without scan, $scan scan flops"
}
puts "scan flops: $scan"

foreach failure $failures {
    puts "FLOORPLAN CHECK FAILED: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "floorplan checks passed"
