# Maloja-PCE timing repair against the built clock trees, one corner in a session
#
# REPAIR_IN and REPAIR_OUT name the databases, REPAIR_CORNER is slow or fast, and REPAIR_KIND is
# setup, hold, or setup_keep (setup repair that removes no buffer, so that hold buffers stay).

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(REPAIR_CORNER)
set kind $::env(REPAIR_KIND)

set ::clock_tree_built 1
open_stage $build/$::env(REPAIR_IN) $corner
estimate_parasitics -placement

switch $kind {
    setup {
        repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
    }
    setup_keep {
        repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -skip_buffer_removal
    }
    hold {
        repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
    }
    default {
        error "REPAIR_KIND is '$kind', not setup, setup_keep or hold"
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_timing_report $build/[file rootname $::env(REPAIR_OUT)]_timing.rpt
write_db $build/$::env(REPAIR_OUT)
