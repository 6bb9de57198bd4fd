yosys -import

# The synthesis stage's steps with Yosys's own ABC script, which maps for
# area, for the sizing record. The stage itself builds Booth multipliers and
# Kogge-Stone adders and maps the floating-point unit for delay.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

read_liberty -lib $slow_lib
foreach name $sram_masters {
    read_liberty -lib $sram_lib_dir/${name}_TT_1p8V_25C.lib
}
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use sky130_fd_sc_hd__$pattern
}
read_slang -D SYNTHESIS --top dfb {*}$::env(RTL_FILES)
hierarchy -check -top dfb
synth -top dfb -flatten -noabc
dfflibmap -liberty $slow_lib {*}$dont_use
opt
abc -liberty $slow_lib {*}$dont_use
opt_clean -purge
tee -o $out_dir/stat.txt stat -liberty $slow_lib
