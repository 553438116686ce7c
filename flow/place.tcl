# Maloja-PCE placement

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/4_scan.odb
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Place the pins again, now that the cells have rough locations
source [file dirname [info script]]/pins.tcl

# Give every tie load its own tie cell and every port its own buffer
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
buffer_ports -inputs -outputs

# Place for timing at the slow corner
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_driven_overflow -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

# Repair setup at the slow corner, swapping to SLVT only where a path needs it
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
set report $build/5_place_timing.rpt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
check_setup -verbose >> $report
report_tns
report_wns
report_design_area

# Count the SLVT share of the cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/5_place.odb
