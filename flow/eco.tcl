# Maloja-PCE ECO steps on the routed database

source [file dirname [info script]]/eco_settings.tcl
set build $::env(FLOW_BUILD)

# ECO_STEP selects one step, each in a session of its own:
#   extract  ECO_IN -> ECO_SPEF: parasitics of the routed wires. Extraction drops the router's patches
#            from the database in memory, so this session writes no database.
#   repair   ECO_IN + ECO_SPEF -> ECO_OUT at ECO_CORNER: hold at fast, setup at slow.
#            Where nothing needs repair the database is copied unchanged; otherwise the repairs are placed
#            with every other cell held, and only the nets whose pins changed and those of new, resized
#            or moved cells are routed again.
#   report   ECO_IN + ECO_SPEF: timing at ECO_CORNER into ECO_REPORT.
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
if {$kind eq "hold" && $slack >= 0} {
    puts "ECO at $corner: nothing to repair"
    file copy -force $in $out
    exit
}

set before [net_pins $block]
set places_before [cell_places $block]

remove_fillers
global_route -start_incremental
if {$kind eq "setup"} {
    # Slew is repaired in the hold stage, from the extracted wires at FF, where they read slower, and routed
    # with the hold buffers. repair_design is left out here: it reads no extracted wire (EST-0027) but wire
    # load models, on which it buffered 5 nets of run 16's routed database.
    repair_timing -setup -setup_margin 5 -max_utilization $max_utilization -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin [expr {$hold_margin / 3.0}] -max_utilization $max_utilization
}
legalize_changed $block $places_before

# Route again every net whose pins changed, and every net of a new, resized or moved cell
# Nets of the cells beside a change are left to the router's own repair, and to the next attempt where a pin
# has no access point: taking their wires off too routed 30,607 nets again for 332 buffers (run 13).
set after [net_pins $block]
set stale {}
dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend stale $name
    }
}
set moved {}
dict for {name place} [cell_places $block] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        lappend moved [$block findInst $name]
    }
}
if {![llength $moved] && ![llength $stale]} {
    puts "ECO at $corner: nothing to repair"
    file copy -force $in $out
    exit
}
lappend stale {*}[cell_nets $moved]
puts "ECO at $corner: [llength $moved] cells new, resized or moved"
# If detailed routing stops, keep the database as it came in
if {![route_again $block $stale $build/[file rootname $::env(ECO_OUT)]_drc.rpt]} {
    puts "ECO at $corner: ABANDONED, detailed routing stopped; $out is the unchanged $in"
    file copy -force $in $out
    exit
}
write_db $out
