# Maloja-PCE ECO on the routed database: repair the violations that extraction shows
#
# ECO_STEP selects one step, each in a session of its own:
#   extract  ECO_IN -> ECO_SPEF: parasitics of the routed wires. Extraction drops the router's patches
#            from the database in memory, so this session writes no database.
#   repair   ECO_IN + ECO_SPEF -> ECO_OUT at ECO_CORNER: hold at fast, setup at slow. Where the corner's
#            check is met the database is copied unchanged; otherwise the repairs are placed with every
#            other cell held, and only the nets whose pins changed are routed again.
#   report   ECO_IN + ECO_SPEF: timing at ECO_CORNER into ECO_REPORT.

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)
set step $::env(ECO_STEP)
set in $build/$::env(ECO_IN)
set spef $build/$::env(ECO_SPEF)

read_db $in
set block [ord::get_db_block]

if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    exit
}

set corner $::env(ECO_CORNER)
set kind [dict get {fast hold slow setup} $corner]
read_corner $corner
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef $spef
# The timer gives seconds
set slack [expr {1e12 * [sta::worst_slack_cmd [dict get {setup max hold min} $kind]]}]
puts [format "ECO at %s: worst %s slack %.1f ps" $corner $kind $slack]

if {$step eq "report"} {
    write_timing_report $build/$::env(ECO_REPORT)
    exit
}
if {$step ne "repair"} {
    error "ECO_STEP is '$step', not extract, repair or report"
}
set out $build/$::env(ECO_OUT)
if {$slack >= 0} {
    puts "ECO at $corner: nothing to repair"
    file copy -force $in $out
    exit
}

# Pins of each net, and the master and place of each cell, before the repair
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
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}
set before [net_pins $block]
set places_before [cell_places $block]

remove_fillers
global_route -start_incremental
if {$kind eq "setup"} {
    repair_timing -setup -setup_margin 0 -max_utilization $max_utilization -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin [expr {$hold_margin / 3.0}] -max_utilization $max_utilization
}
# Legalize only new and resized cells, with every other cell held where it is
# Cells that were not PLACED, and so not held, moved too in run 10 (141 of them), and one took the access
# point of u_orbit.u_engine.trim_t[0][30]/SE, which stopped detailed routing with DRT-1231.
set statuses {}
dict for {name place} [cell_places $block] {
    set inst [$block findInst $name]
    if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [lindex $place 0]} {
        dict set statuses $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}

# Take the wires off every net whose pins changed, and off every net of a new, resized or moved cell and of
# the cells beside it, whose pins the change can shut off (run 10 stopped with DRT-1231 on a neighbour's pin)
set after [net_pins $block]
set stale {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        dict set stale $name 1
    }
}
set moved {}
dict for {name place} [cell_places $block] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend moved [$block findInst $name]
    }
}
set reach [expr {2 * [$block getDbUnitsPerMicron]}]
set bucket_size [expr {10 * [$block getDbUnitsPerMicron]}]
set buckets {}
foreach other [$block getInsts] {
    set box [$other getBBox]
    dict lappend buckets "[expr {[$box xMin] / $bucket_size}] [expr {[$box yMin] / $bucket_size}]" $other
}
foreach inst $moved {
    set box [$inst getBBox]
    set candidates {}
    set column [expr {[$box xMin] / $bucket_size}]
    set row [expr {[$box yMin] / $bucket_size}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key "[expr {$column + $dx}] [expr {$row + $dy}]"
            if {[dict exists $buckets $key]} {
                lappend candidates {*}[dict get $buckets $key]
            }
        }
    }
    foreach other $candidates {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
            || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set stale [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $stale] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO at $corner: [llength $moved] cells new, resized or moved, [dict size $stale] nets to route again"
global_route -end_incremental
set drc_report $build/[file rootname $::env(ECO_OUT)]_drc.rpt
# If detailed routing stops, keep the database as it came in
# In run 10 routing every signal net again stopped on the same pin (DRT-1231), so the step gives up instead.
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $detail_route_iterations -verbose 1} message]} {
    puts "ECO at $corner: ABANDONED, detailed routing stopped ($message); $out is the unchanged $in"
    file copy -force $in $out
    exit
}
write_db $out
