# Maloja-PCE global routing, with repair against the routed estimates

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

set ::clock_tree_built 1
open_stage $build/6_cts.odb slow
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/7_grt_congestion.rpt -verbose

# Repair slew, capacitance and setup at SS on the global routes, then route the changes
# Hold at FF follows on the same routes, in a session of its own (flow/repair.tcl).
estimate_parasitics -global_routing
report_tns
report_wns
# Clock-tree slew on the global routes, reported for judging the tree before detailed routing: the worst
# input of a tree net and the nets over grt_clock_slew at SS. The hold stage resizes tree drivers, on the
# extracted wires.
source [file dirname [info script]]/cts_slew.tcl
set slew_roots [clock_root_nets [ord::get_db_block]]
set over 0
foreach net [all_tree_nets $slew_roots] {
    if {[$net getFirstOutput] ne "NULL" && [net_worst_input_slew $net] > $grt_clock_slew} {
        puts [format "Clock slew: %s at %.1f ps at SS" [$net getName] [net_worst_input_slew $net]]
        incr over
    }
}
lassign [worst_tree_slew $slew_roots] worst where
puts [format "Clock slew: %d tree nets over %.1f ps; worst tree input %.1f ps at SS on %s" $over $grt_clock_slew \
          $worst $where]
# Repair slew and capacitance with room for the routed wires: in run 16 the extracted routes put 108 pins at
# SS over the 320 ps slew limit (worst 365.5 ps) and 93 at FF (374.2 ps), on nets that this estimate passed
repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffer_removal
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt_congestion_timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
write_timing_report $build/7_grt_timing.rpt
write_guides $build/7_grt_setup.guide
write_db $build/7_grt_setup.odb
