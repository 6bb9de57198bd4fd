proc option {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

set before_file [option TRUNK_DIFF_BEFORE ""]
set after_file [option TRUNK_DIFF_AFTER ""]
set listed [option TRUNK_DIFF_LISTED 20]
# nets that the ECO round routed again on purpose, one a line
set except_file [option TRUNK_DIFF_EXCEPT ""]

# WIRES
# A net's wire as a sorted list of its segments, vias and patches, each with
# its layer, ends, width and extension, so that two encodings of the same
# shapes compare equal. The router writes a ruled net's paths with or without
# the rule where its width is the layer's own, so a path without one takes
# the layer's width.
proc wire_shapes {wire} {
    set shapes {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set width ""
    set previous {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_JUNCTION - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set width ""
                set previous {}
            } \
            $odb::dbWireDecoder_RULE {
                set width [[$decoder getRule] getWidth]
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                set point [lrange [$decoder getPoint] 0 1]
                set extension ""
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    set extension [lindex [$decoder getPoint_ext] 2]
                }
                set layer [[$decoder getLayer] getName]
                if {[llength $previous] == 2 && $point ne $previous} {
                    set ends [lsort [list $previous $point]]
                    set segment_width [expr {$width eq "" ? [[$decoder getLayer] getWidth] : $width}]
                    lappend shapes [list segment $layer {*}[join $ends] $segment_width]
                }
                if {$extension ne ""} {
                    lappend shapes [list extension $layer {*}$point $extension]
                }
                set previous $point
            } \
            $odb::dbWireDecoder_VIA {
                lappend shapes [list via [[$decoder getVia] getName] {*}$previous]
            } \
            $odb::dbWireDecoder_TECH_VIA {
                lappend shapes [list via [[$decoder getTechVia] getName] {*}$previous]
            } \
            $odb::dbWireDecoder_RECT {
                # the patch's offsets are not readable from Tcl, so only its place counts
                lappend shapes [list patch [[$decoder getLayer] getName] {*}$previous]
            }
    }
    return [lsort -unique $shapes]
}

# Each ruled net's rule, wire and length per layer, from one database
proc ruled_wires {file} {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message]} {
        fail "cannot read $file: $message"
    }
    set block [[$db getChip] getBlock]
    set nets [dict create]
    set lengths [dict create]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} {
            continue
        }
        set shapes {}
        if {[$net getWire] ne "NULL"} {
            set shapes [wire_shapes [$net getWire]]
        }
        dict set nets [$net getName] [list [$rule getName] $shapes]
        foreach shape $shapes {
            if {[lindex $shape 0] eq "segment"} {
                lassign $shape kind layer x1 y1 x2 y2
                dict incr lengths $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            }
        }
    }
    set units [$block getDbUnitsPerMicron]
    odb::dbDatabase_destroy $db
    return [list $nets $lengths $units]
}

if {$before_file eq "" || $after_file eq ""} {
    fail "TRUNK_DIFF_BEFORE and TRUNK_DIFF_AFTER must name two databases"
}
lassign [ruled_wires $before_file] before before_lengths units
lassign [ruled_wires $after_file] after after_lengths
if {[dict size $before] == 0} {
    fail "no net with a non-default rule in $before_file"
}

# COMPARE
set excepted {}
if {$except_file ne ""} {
    if {![file readable $except_file]} {
        fail "cannot read $except_file"
    }
    set channel [open $except_file]
    set excepted [split [string trim [read $channel]] "\n"]
    close $channel
}
set differences {}
set left_out 0
foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    if {$name in $excepted} {
        incr left_out
        continue
    }
    if {![dict exists $after $name]} {
        lappend differences "$name: rule or net gone"
        continue
    }
    if {![dict exists $before $name]} {
        lappend differences "$name: rule [lindex [dict get $after $name] 0] added"
        continue
    }
    lassign [dict get $before $name] before_rule before_shapes
    lassign [dict get $after $name] after_rule after_shapes
    if {$before_rule ne $after_rule} {
        lappend differences "$name: rule $before_rule became $after_rule"
        continue
    }
    if {$before_shapes ne $after_shapes} {
        set gone 0
        foreach shape $before_shapes {
            if {$shape ni $after_shapes} {
                incr gone
            }
        }
        set new 0
        foreach shape $after_shapes {
            if {$shape ni $before_shapes} {
                incr new
            }
        }
        lappend differences "$name: $gone of [llength $before_shapes] shapes gone, $new new"
    }
}

# REPORT
puts "ruled nets: [dict size $before] in $before_file, [dict size $after] in $after_file"
if {$except_file ne ""} {
    puts "left out: $left_out nets named in $except_file"
}
puts [format "%-8s %14s %14s" layer "before (um)" "after (um)"]
foreach layer [lsort -unique [concat [dict keys $before_lengths] [dict keys $after_lengths]]] {
    set old [expr {[dict exists $before_lengths $layer] ? [dict get $before_lengths $layer] : 0}]
    set new [expr {[dict exists $after_lengths $layer] ? [dict get $after_lengths $layer] : 0}]
    puts [format "%-8s %14.1f %14.1f" $layer [expr {double($old) / $units}] [expr {double($new) / $units}]]
}
if {[llength $differences] > 0} {
    foreach line [lrange $differences 0 [expr {$listed - 1}]] {
        puts "  $line"
    }
    fail "[llength $differences] ruled nets differ in rule or wire"
}
puts "CHECK PASSED: every ruled net compared has the same rule and wire"
