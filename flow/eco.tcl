# Maloja-PCE ECO on the routed database: repair the violations that extraction shows
#
# Parasitics come from the routed wires. Where setup and hold are met at both corners the
# database passes on unchanged; otherwise the repairs are placed with every other cell held,
# and only the changed nets are routed again.

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/8_route.odb
set block [ord::get_db_block]
read_corners
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

proc extract {build} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build/9_eco_extracted.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $build/9_eco_extracted.spef
    }
}
extract $build
write_timing_report $build/9_eco_before.rpt
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps before repair" $setup $hold]

if {$setup < 0 || $hold < 0} {
    # Hold every present cell in place
    set present {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend present [$inst getName]
        }
    }
    # Pins of each net before the repair
    proc net_pins {block} {
        set pins {}
        foreach net [$block getNets] {
            set list {}
            foreach iterm [$net getITerms] {
                lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            dict set pins [$net getName] [lsort $list]
        }
        return $pins
    }
    set before [net_pins $block]

    remove_fillers
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0 -max_utilization $max_utilization
    }
    repair_timing -hold -hold_margin [expr {$hold_margin / 3.0}] -max_utilization $max_utilization
    detailed_placement
    foreach name $present {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }

    # Take the wires off every net whose pins changed, and route those again
    set after [net_pins $block]
    set changed 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "ECO: $changed nets to route again"
    global_route -end_incremental
    detailed_route -output_drc $build/9_eco_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
        -droute_end_iter $detail_route_iterations -verbose 1
    extract $build
}

write_timing_report $build/9_eco_timing.rpt
puts [format "ECO: worst setup slack %.1f ps, worst hold slack %.1f ps" [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
write_db $build/9_eco.odb
