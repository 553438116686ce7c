# Maloja-PCE timing repair, one corner in a session

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(REPAIR_CORNER)
set kind $::env(REPAIR_KIND)
set wires $::env(REPAIR_WIRES)
set out [file rootname $::env(REPAIR_OUT)]

set ::clock_tree_built 1
open_stage $build/$::env(REPAIR_IN) $corner

# Estimate the wires from placement, or read the global routes and route the changes again afterwards
switch $wires {
    placement {
        estimate_parasitics -placement
        set margin $hold_margin
    }
    global_routing {
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer $adjustment
        }
        # Route again rather than read the guides: incremental routing needs the router's own routes. The
        # pin access of the global route stage (7 minutes) is not repeated here.
        global_route -congestion_iterations 100
        estimate_parasitics -global_routing
        global_route -start_incremental
        # The hold ECO's margin of 5 ps, 4.8 ps for the move from global routes to extracted wires (the 5th
        # percentile of run 14's endpoints) and 3 ps to spare: at 8 ps, run 14 left 153 endpoints under 5 ps
        # after routing
        set margin 13.0
    }
    default {
        error "REPAIR_WIRES is '$wires', not placement or global_routing"
    }
}

switch $kind {
    setup {
        repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    }
    setup_keep {
        repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffer_removal
    }
    hold {
        repair_timing -hold -hold_margin $margin -max_utilization $max_utilization
    }
    default {
        error "REPAIR_KIND is '$kind', not setup, setup_keep or hold"
    }
}
detailed_placement
if {$wires eq "placement"} {
    optimize_mirroring
}
check_placement -verbose

if {$wires eq "placement"} {
    estimate_parasitics -placement
} else {
    global_route -end_incremental -congestion_report_file $build/${out}_congestion.rpt
    estimate_parasitics -global_routing
    write_guides $build/$out.guide
}
write_timing_report $build/${out}_timing.rpt
write_db $build/$out.odb
