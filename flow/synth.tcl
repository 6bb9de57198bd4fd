yosys -import

source [file join [file dirname [file normalize [info script]]] settings.tcl]
set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir

# LIBRARIES
read_liberty -lib $slow_lib
set sram_libs {}
foreach name $sram_masters {
    lappend sram_libs -liberty $sram_lib_dir/${name}_TT_1p8V_25C.lib
    read_liberty -lib $sram_lib_dir/${name}_TT_1p8V_25C.lib
}
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use sky130_fd_sc_hd__$pattern
}

# ELABORATION
set parameters {}
if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    lappend parameters -G LANES=$::env(LANES)
}
# The solver's floating-point unit is elaborated as a module of its own and
# stays one until mapping, because it alone is mapped for delay.
read_slang -D SYNTHESIS --top dfb --top dfb_fma --blackboxed-module dfb_fma {*}$parameters {*}$::env(RTL_FILES)
hierarchy -check -top dfb
setattr -mod -set keep_hierarchy 1 dfb_fma

# GENERIC SYNTHESIS
# Multipliers are Booth-encoded and adders carry-lookahead (Kogge-Stone), so
# that arithmetic mapped for area is not a ripple chain.
synth -top dfb -flatten -noabc -booth -extra-map +/choices/kogge-stone.v
select -assert-none {t:$_DLATCH*}
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# MAPPING
dfflibmap -liberty $slow_lib {*}$dont_use
opt

# FLOATING-POINT UNIT MAPPING
# ABC maps the unit for delay against the period less uncertainty, over the
# slow-corner aging derate, because its own timing knows neither. Mapped for
# area, even with Booth multipliers and Kogge-Stone adders, its paths missed
# by 0.79 ns after setup repair at placement, and none outside it by more
# than 0.05 ns.
set period_ps [expr {round((13333 - 400) / 1.134)}]
set abc_script $out_dir/abc.script
set handle [open $abc_script w]
puts $handle "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $handle
set constraints $out_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sky130_fd_sc_hd__buf_2\nset_load 5"
close $handle
abc -D $period_ps -script $abc_script -constr $constraints -liberty $slow_lib {*}$dont_use dfb_fma

# AREA MAPPING
# The rest is mapped for area, and placement repairs setup on placed wires,
# so only the paths that need it are sized up and buffered.
abc -liberty $slow_lib {*}$dont_use dfb
setattr -mod -unset keep_hierarchy dfb_fma
flatten
hierarchy -top dfb

# CLEAN-UP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO

# CHECKS AND REPORTS
tee -o $out_dir/check.txt check -assert -mapped
tee -o $out_dir/stat.txt stat -liberty $slow_lib {*}$sram_libs

write_verilog -noattr -noexpr -nohex -nodec $out_dir/dfb.v
