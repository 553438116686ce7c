# Maloja-PCE physical settings

# Kit views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {L R SL} {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set sram_masters {fakeregfile_128x64 fakeram_256x64}
set sram_lefs {}
set sram_libs {}
foreach master $sram_masters {
    lappend sram_lefs $platform_dir/lef/$master.lef
    lappend sram_libs $platform_dir/lib/NLDM/$master.lib
}
# The cell libraries of one process corner (SS or FF), in every threshold voltage
proc corner_libs {corner} {
    global platform_dir
    set libs {}
    foreach flavor {LVT RVT SLVT} {
        lappend libs \
            $platform_dir/lib/NLDM/asap7sc7p5t_AO_${flavor}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_OA_${flavor}_${corner}_nldm_211120.lib.gz \
            $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_${corner}_nldm_220123.lib \
            $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}
set slow_libs [corner_libs SS]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set utilization 0.53
set utilization_band 0.03
set aspect_ratio 1.2
set core_margin 1.08
set site_name asap7sc7p5t
set pll_keepout {0 0 30 30}
set macro_channel 8.0
set macro_pin_layer M4
set macro_halo 2.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Macro rows, west to east by instance name
set macro_rows {
    uplink    {corner north_east pattern {u_fifos.u_ul_ram*.u_macro}}
    downlink  {corner south_east pattern {u_fifos.u_dl_ram*.u_macro}}
    ephemeris {corner north_centre pattern {u_orbit.u_eph_ram*.u_macro}}
}

# Pins by edge, in the order that they are placed along it
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
    west  {rst_n test_mode scan_en scan_in* scan_out* bb_* cfg_*}
    east  {clk_rf rf_*}
    north {clk_gnss gnss_*}
    south {clk_core}
}

# Power grid
set supply_pin_layer M6

# Routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# Scan
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_rf clk_gnss}
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {\.meta(\\?\[[0-9]+\\?\])?\$}

# Placement
# Each timing-driven pass of the global placer rebuffers every driver, so it runs once, at 40% overflow.
set place_density 0.65
set timing_driven_overflow 40
set setup_margin 0.0
set max_utilization 75
