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
# Clock-tree slew on the global routes: the driver of each tree net with an input over the bound takes the
# next drive up, round by round, and the resized cells are legalized and their nets routed again. The bound
# leaves room for the extracted wires and for FF, where the tree's buffer inputs can read slower than at SS
# (run 18's final database: 77.9 ps at FF and 76.8 at SS on the same pin).
source [file dirname [info script]]/cts_slew.tcl
set slew_roots [clock_root_nets [ord::get_db_block]]
global_route -start_incremental
set resized 0
for {set round 1} {$round <= 4} {incr round} {
    lassign [worst_tree_slew $slew_roots] worst where
    puts [format "Clock slew round %d: worst tree input %.1f ps at SS on %s" $round $worst $where]
    set changed [llength [upsize_slow_tree_drivers $slew_roots $grt_clock_slew]]
    if {!$changed} {
        break
    }
    incr resized $changed
    estimate_parasitics -global_routing
}
detailed_placement
global_route -end_incremental -congestion_report_file $build/7_grt_congestion_clock.rpt
estimate_parasitics -global_routing
lassign [worst_tree_slew $slew_roots] worst where
puts [format "Clock slew: %d drivers resized; worst tree input %.1f ps at SS on %s" $resized $worst $where]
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
