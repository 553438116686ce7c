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
        # 8 ps: run 14 left 9 endpoints under 0 and 153 under the hold ECO's 5 ps after routing, which the
        # hold ECO mends. 13 ps (run 15) put in 3,427 buffers in place of 726 and took 39 minutes, since each
        # buffer is routed again incrementally (the stage: 71 minutes, run 14's 27), and a run from synthesis
        # to sign-off then no longer fits one working session.
        set margin $grt_hold_margin
        # Widen hold at the SRAM clock pins only: a pin's uncertainty takes the place of its clock's
        set sram_pins {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ni $sram_masters} {
                continue
            }
            foreach pin $sram_clock_pins {
                if {[$inst findITerm $pin] ne "NULL"} {
                    lappend sram_pins [$inst getName]/$pin
                }
            }
        }
        set_clock_uncertainty -hold [expr {$sdc_hold_uncertainty + $grt_sram_hold_margin}] [get_pins $sram_pins]
        puts "Hold at [llength $sram_pins] SRAM clock pins with [expr {$sdc_hold_uncertainty + $grt_sram_hold_margin}] ps of uncertainty"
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
