# Hold slack of every endpoint near its limit

source [file join [file dirname [info script]] .. flow route_settings.tcl]

# OpenROAD passes no arguments to a script, so the inputs come from environment variables
foreach name {HOLD_DB HOLD_PARASITICS HOLD_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "hold_endpoints: FAIL: $name is not set"
        exit 2
    }
}
set parasitics $::env(HOLD_PARASITICS)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
set bound [expr {[info exists ::env(HOLD_BOUND)] ? $::env(HOLD_BOUND) : 50.0}]

# Open the database as the flow does, and load its wires: the global route's estimate routes the database
# again, as the flow's repair on the global routes does
set ::clock_tree_built 1
open_stage $::env(HOLD_DB) $corner
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} elseif {$parasitics eq "global_routing"} {
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
} elseif {[string match *.spef $parasitics]} {
    read_spef $parasitics
} else {
    puts "hold_endpoints: FAIL: HOLD_PARASITICS is '$parasitics', not placement, global_routing or a .spef file"
    exit 2
}

# Write every endpoint under the bound (ps), worst first
set paths [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $bound]
set handle [open $::env(HOLD_OUT) w]
puts $handle "endpoint,slack_ps"
foreach path $paths {
    puts $handle [format "%s,%.2f" [get_full_name [$path pin]] [expr {1e12 * [$path slack]}]]
}
close $handle
puts [format "hold_endpoints: %d endpoints under %.1f ps at %s, %s, in %s" [llength $paths] $bound $corner \
          $parasitics $::env(HOLD_OUT)]
