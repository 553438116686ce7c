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
set fast_libs [corner_libs FF]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Clock wires run on M5, whose resistance is well below the platform's average
set clock_wire_layer M5

# Read one corner: slow for setup, fast for hold
# With both corners in one session, a generated clock takes the slow corner's latency up to its gate at
# the fast corner too, so that hold at FF compares fast data against a slow clock; every divided-clock
# register then shows a false hold miss. Each session therefore loads one corner, as sign-off does.
proc read_corner {corner} {
    global platform_dir slow_libs fast_libs sram_libs
    source $platform_dir/liberty_suppressions.tcl
    set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
    foreach lib [concat $libs $sram_libs] {
        read_liberty $lib
    }
}

# Open a stage's database with one corner's views, the constraints (set ::clock_tree_built first where the
# trees are built), the platform's wire models with clock wires on M5, the cells that repair may not use and
# the routing layers
proc open_stage {database corner} {
    global platform_dir dont_use signal_layers clock_layers clock_wire_layer
    read_db $database
    read_corner $corner
    read_flow_constraints
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer $clock_wire_layer
    set_dont_use $dont_use
    set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Write the timing summary of a stage, from the current parasitics
proc write_timing_report {report} {
    report_tns > $report
    report_wns >> $report
    report_worst_slack -max >> $report
    report_worst_slack -min >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
    report_design_area
}

# Constraints as the flow reads them
# The flow leaves test_mode free, so that repair buffers its net and the scan_out ports like every other
# net and port; sign-off's modes hold it by case analysis. Each port's minimum delay also gives way by
# port_hold_margin: a port path shares no clock path with its register, so the error of the estimated
# tree falls on it whole (scan_in[0] read +4.7 ps at FF after repair and -13.9 ps on the routed wires, run 9).
set port_hold_margin 20.0
proc read_flow_constraints {} {
    rename ::set_input_delay ::sdc_set_input_delay
    rename ::set_output_delay ::sdc_set_output_delay
    proc ::set_input_delay {args} { uplevel 1 [list ::sdc_set_input_delay {*}[widen_port_hold $args]] }
    proc ::set_output_delay {args} { uplevel 1 [list ::sdc_set_output_delay {*}[widen_port_hold $args]] }
    try {
        read_sdc constraints/func.sdc
    } finally {
        rename ::set_input_delay {}
        rename ::set_output_delay {}
        rename ::sdc_set_input_delay ::set_input_delay
        rename ::sdc_set_output_delay ::set_output_delay
    }
    unset_case_analysis [get_ports test_mode]
}

# Lower the delay of a set_input_delay or set_output_delay -min call by port_hold_margin
proc widen_port_hold {arguments} {
    set valued {-clock -reference_pin}
    set flags {-min -max -rise -fall -clock_fall -add_delay -network_latency_included -source_latency_included}
    set positions {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
        set word [lindex $arguments $i]
        if {$word in $valued} {
            incr i
        } elseif {$word ni $flags} {
            lappend positions $i
        }
    }
    if {[llength $positions] != 2} {
        error "cannot read the port delay in: $arguments"
    }
    if {"-min" ni $arguments || "-max" in $arguments} {
        return $arguments
    }
    set at [lindex $positions 0]
    return [lreplace $arguments $at $at [expr {[lindex $arguments $at] - $::port_hold_margin}]]
}

# Floorplan
# The outline was fixed at RTL freeze, at 53% starting utilization and 1.2:1, and is the chip top's contract.
set die_size {225.72 188.46}
set core_margin 1.08
set utilization_band {0.50 0.56}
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
