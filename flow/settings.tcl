# KIT
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform/lef/sky130_fd_sc_hd_merged.lef
set sram_lef_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set grade_corner ss_100C_1v60
set sram_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# The kit's dont-use cells (probe cells carry metal on every layer, lpflow cells
# serve power domains), and the enable flops, whose scan twin sedfxtp costs
# about 0.4 ns on every path through it.
set dont_use_cells {*probe_p_* *probec_p_* *lpflow_* *edfxtp_* *edfxbp_*}

# FLOORPLAN
set target_utilization 0.46
set aspect_ratio 1.6
set die_margin 10.0

# The outline fixed at the RTL freeze: the core that 46% at 1.6:1 gave on
# route-5, die 3283.02 x 2061.76 um. The floorplan keeps it, and reports the
# utilization that the predicted cell area gives in it.
set frozen_core_width 3262.78
set frozen_core_height 2040.00

# Placed standard-cell area over synthesized area: scan flops (about 12% over
# plain flops), taps (about 0.06 mm2 at this size), clock tree and repair
# buffers. Measured again at each placement and kept until the first routed pass.
set cell_area_growth 1.30

# Macro rows. Each row's outer edge is about 150 um inside the core and the
# macros stand 90 um apart. A row's list runs from west to east.
set row_inset 150.0
set macro_gap 90.0
set north_row {cov0 cov1 weight0 weight1}
set south_row {cov2 cov3 weight2 weight3}
set band_macro scratch

# Port 0 (south edge of the LEF) or port 1 (north edge) faces the band.
set macro_orient {
    cov0 MX cov1 MX weight0 R0 weight1 R0
    cov2 R0 cov3 R0 weight2 MX weight3 MX
    scratch R0
}

# A macro top 0.8 um above a multiple of 6.9 um leaves its pins on track.
set macro_top_pitch 6.9
set macro_top_offset 0.8

# No row within the halo, so no short row without a tap is left beside a macro.
set macro_halo 10.0

# Ports by edge
set port_edges {
    west  {stream_valid stream_ready stream_sof stream_data*}
    east  {filt_valid filt_ready filt_i* filt_q* filt_beam filt_range* filt_filter*}
    north {ring_clk ring_rst_n ring_in_* ring_out_*}
    south {clk rst_n scan_en test_mode scan_in* scan_out*}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set signal_top_layer met4

# PLACEMENT
# The band between the macro rows holds about four times the cell area, and
# at 0.60 the placer packed the logic into its middle, where detailed routing
# met tens of thousands of met1 shorts (route-2). 0.45 spreads it further.
set place_density 0.45
set sram_buffer sky130_fd_sc_hd__buf_16
set sram_buffered_pins {addr0* addr1* wmask0*}

# WIRE AND VIA RESISTANCE
# The platform's layer values, with the kit's contact and via resistances in
# place of the platform's, which are up to 65 times lower on via3 and via4
# (the clock trunks' layers). Sign-off extracts with the kit's values.
set kit_cut_ohms {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
proc kit_rc {} {
    global platform kit_cut_ohms
    source $platform/setRC.tcl
    set tech [ord::get_db_tech]
    dict for {layer ohms} $kit_cut_ohms {
        set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
        [$tech findLayer $layer] setResistance $ohms
    }
}

# The kit's extraction rules at each corner: maximum wires at the slow
# corner, nominal at typical and minimum at fast, as sign-off extracts.
set rcx_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
proc rcx_rules {corner} {
    global rcx_rules_dir
    set kind [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min slow max fast min} $corner]
    return $rcx_rules_dir/rules.openrcx.sky130A.$kind.calibre
}
