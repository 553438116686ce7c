# Maloja-PCE scan-enable distribution (a stage outside the flow's chain; see flow/flow.mk)
#
# scan_en reaches every scan flop's SE pin and the clock gates' test enables, about 18,000 pins, and in
# functional mode it is timed against clk_core with 40% of the period outside. Repair buffers such a net
# as a chain (nine stages of up to 157 ps in run 7). This stage replaces that with a balanced tree:
# the loads are split by location into clusters of at most fanout_leaf pins, each on its own buffer at
# the cluster's centre, and those buffers again into clusters of at most fanout_branch, up to the port
# buffer. The tree's nets route on the clock layers and are held from later repair.

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

set ::clock_tree_built 1
open_stage $build/6_cts.odb slow
set block [ord::get_db_block]
estimate_parasitics -placement
set units [$block getDbUnitsPerMicron]

# The port buffer, and every buffer below it
set port_net [[$block findBTerm $fanout_port] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set port_buffer [$iterm getInst]
    }
}
if {$port_buffer eq ""} {
    error "$fanout_port has no port buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]
set below {}
set queue [list $root_net]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend below [$inst getName]
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
puts "$fanout_port: [llength $below] buffers below the port buffer [$port_buffer getName]"
if {[llength $below]} {
    remove_buffers {*}$below
}
set root_net [[$port_buffer findITerm Y] getNet]

# Split a list of {x y pin} into clusters of at most size, halving the longer side each time
proc split_clusters {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $items]
    # Cut at a multiple of size, so that the clusters come out full
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {(($groups + 1) / 2) * $size}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size] \
                   [split_clusters [lrange $sorted $cut end] $size]]
}
proc pin_item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

set items {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend items [pin_item $iterm]
    }
}
puts "$fanout_port: [llength $items] loads"
set level 0
set size $fanout_leaf
set total 0
while {[llength $items] > $fanout_branch} {
    set next {}
    foreach cluster [split_clusters $items $size] {
        set pins [lmap item $cluster {set iterm [lindex $item 2]; get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set x [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]) / $units}]
        set y [expr {[tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]) / $units}]
        set name ${fanout_port}_tree_${level}_[incr total]
        insert_buffer -buffer_cell $fanout_buffer -net [$root_net getName] -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # The new buffer drives the cluster's pins; it keeps the name given, with a number added where needed
        set buffer [[[[lindex $cluster 0 2] getNet] getFirstOutput] getInst]
        lappend next [pin_item [$buffer findITerm A]]
    }
    puts "$fanout_port: level $level, [llength $next] buffers"
    set items $next
    set size $fanout_branch
    incr level
}

# Legalize, then hold the tree from repair and give its nets the clock layers, M4 to M7, where a
# wire across the die costs a third of what it does on M2 and M3
detailed_placement
check_placement -verbose
set tree_nets [list $root_net]
foreach inst [$block getInsts] {
    if {[string match ${fanout_port}_tree_* [$inst getName]]} {
        lappend tree_nets [[$inst findITerm Y] getNet]
    }
}
foreach net $tree_nets {
    $net setSigType CLOCK
    $net setDoNotTouch 1
}
puts "$fanout_port: [llength $tree_nets] nets in the tree, on the clock layers and held from repair"
estimate_parasitics -placement
report_checks -through [get_pins [$port_buffer getName]/Y] -path_delay max -format full -fields {fanout cap slew}
write_timing_report $build/6_fanout_timing.rpt
write_db $build/6_fanout.odb
