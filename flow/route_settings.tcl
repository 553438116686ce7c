# Maloja-PCE settings of the stages after placement

source [file dirname [info script]]/settings.tcl

# Fast-corner views
set fast_libs [corner_libs FF]

# Clock trees
# The SRAMs have a typical view only, so the same Liberty serves both corners.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
# Register clusters of up to 24 sinks within 40 um, each driven by a BUFx12: five levels below the root
# for clk_core where clusters of 10 (the builder's choice) gave seven, and 461 buffers instead of 1,355
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_cluster_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set sram_clock_pins {clk wclk rclk}
# Hold margin at FF beyond the SDC's 8 ps uncertainty: 15 ps took 11,185 hold buffers after the tree,
# most of them on scan connections; 5 ps covers the change from placed to extracted wires
set hold_margin 5.0

# Global routing: share of each layer's tracks held back from the router
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}

# Detailed routing
set detail_route_iterations 64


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
    read_sdc constraints/func.sdc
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

# Scan-enable distribution tree: leaf clusters of 32 pins, branches of 8, on BUFx12
set fanout_port scan_en
set fanout_leaf 32
set fanout_branch 8
set fanout_buffer BUFx12_ASAP7_75t_L
