source [file join [file dirname [file normalize [info script]]] session.tcl]
# The ECO stage finishes its own database into its own folder.
set stage_dir $build_dir/final
set source_db $build_dir/route/dfb.odb
if {[info exists ::env(FINISH_DB)] && $::env(FINISH_DB) ne ""} {
    set source_db $::env(FINISH_DB)
    set stage_dir [file dirname $source_db]
}
file mkdir $stage_dir
read_db $source_db
set block [ord::get_db_block]

# FILL
# Filler cells only. Decap cells placed after routing can break spacing to
# the wires, and the kit's metal fill is left to the foundry.
remove_fillers
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
tee -file $stage_dir/check_placement.rpt {check_placement -verbose}

# NET NAMES
# A Verilog module keeps nets and instances in one name space, so a net named
# like an instance is renamed. The clock stage names its nets apart already.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} {
        continue
    }
    set new_name ${name}_net
    for {set index 1} {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {incr index} {
        set new_name ${name}_net$index
    }
    $net rename $new_name
    incr renamed
}
puts "nets renamed apart from instances: $renamed"

# DATABASE, DEF AND NETLIST
write_db $stage_dir/dfb.odb
write_def $stage_dir/dfb.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $stage_dir/dfb.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $stage_dir/dfb_power.v

# GDS
# KLayout reads the LEFs named in the .lyt relative to the DEF's folder, so
# the copy written here holds paths from build/final. A path from anywhere
# else loses the signal vias with a warning only. The kit's layer map puts
# pins on the drawing datatype as well as on the pin datatype.
set lef_files [list $tech_lef $cell_lef]
set gds_files [list $platform/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
    lappend lef_files $sram_lef_dir/$master.lef
    lappend gds_files $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds
}
set layer_map $::env(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

proc relative_path {path base} {
    set path_parts [file split [file normalize $path]]
    set base_parts [file split [file normalize $base]]
    set common 0
    while {$common < [llength $base_parts] && [lindex $path_parts $common] eq [lindex $base_parts $common]} {
        incr common
    }
    set parts [lrepeat [expr {[llength $base_parts] - $common}] ..]
    return [file join {*}$parts {*}[lrange $path_parts $common end]]
}

set handle [open $platform/sky130hd.lyt]
set tech_text [read $handle]
close $handle
set lef_entries ""
foreach lef $lef_files {
    append lef_entries "<lef-files>[relative_path $lef $stage_dir]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech_text $lef_entries tech_text
regsub {<map-file\s*/>} $tech_text "<map-file>$layer_map</map-file>" tech_text
set handle [open $stage_dir/dfb.lyt w]
puts -nonewline $handle $tech_text
close $handle

exec klayout -zz \
    -rd design_name=dfb \
    -rd in_def=$stage_dir/dfb.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$stage_dir/dfb.gds \
    -rd tech_file=$stage_dir/dfb.lyt \
    -rd layer_map=$layer_map \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# PICTURE
# Supplies hidden, so the signal routing shows between the macros
save_image -resolution 2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $stage_dir/dfb.png
