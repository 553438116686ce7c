# Maloja-PCE scan-enable tree

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

set ::clock_tree_built 1
open_stage $build/6_cts_tree.odb slow
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set fanout_port scan_en
estimate_parasitics -placement

# Report the worst scan_en path
proc report_fanout_port {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "$port: no timed path"
    }
    puts [format "%s: worst setup slack %.1f ps at SS" $port [expr {1e12 * [[lindex $paths 0] slack]}]]
}
report_fanout_port $fanout_port

# Take out every buffer below the port buffer
# Placement's repair_design buffers the net for slew and fanout alone, as a chain with no regard to where the
# loads lie; its stages took up to 157 ps each at SS.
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
set below {}
set queue [list [[$port_buffer findITerm Y] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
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
$port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root_net [[$port_buffer findITerm Y] getNet]

# Split {x y pin} items across the longer side until each part has at most size items within span um
proc split_clusters {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $items] <= $size && $width + $height <= $span * $units} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    # Cut at a multiple of size where the count binds, so that the clusters come out full
    set groups [expr {([llength $items] + $size - 1) / $size}]
    set cut [expr {$groups > 1 ? (($groups + 1) / 2) * $size : [llength $items] / 2}]
    return [concat [split_clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                   [split_clusters [lrange $sorted $cut end] $size $span]]
}
proc pin_item {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
# Add a buffer at (x, y) in database units that drives the given loads of a net from a net of its own
# The tree is built in the database: insert_buffer estimated the port net's wire again at every call, a
# Steiner tree over 17,829 pins each time.
proc add_buffer {net iterms master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    return $buffer
}
proc centre {items} {
    set count [llength $items]
    return [list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
                 [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]]
}

# Build the tree from the loads up
# Leaves hold up to fanout_leaf pins within fanout_leaf_span um, and each level above groups up to
# fanout_branch buffers within a span that starts at fanout_branch_span um and doubles with each level, until
# the port buffer drives at most fanout_branch of them. Repeaters below then break the long wires.
set fanout_leaf 24
set fanout_leaf_span 20
set fanout_leaf_buffer BUFx12_ASAP7_75t_L
set fanout_branch 6
set fanout_branch_span 60
set fanout_buffer BUFx12_ASAP7_75t_L
set items {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend items [pin_item $iterm]
    }
}
puts "$fanout_port: [llength $items] loads"
set level 0
set size $fanout_leaf
set span $fanout_leaf_span
set master $fanout_leaf_buffer
set total 0
set tree_buffers {}
while {[llength $items] > $fanout_branch} {
    set next {}
    foreach cluster [split_clusters $items $size $span] {
        lassign [centre $cluster] x y
        set name ${fanout_port}_tree_${level}_[incr total]
        set buffer [add_buffer $root_net [lmap item $cluster {lindex $item 2}] $master $name $x $y]
        lappend tree_buffers $buffer
        lappend next [pin_item [$buffer findITerm A]]
    }
    puts "$fanout_port: level $level, [llength $next] buffers"
    set items $next
    set size $fanout_branch
    set span [expr {$level ? 2 * $span : $fanout_branch_span}]
    set master $fanout_buffer
    incr level
}

# Repeat long wires
# A tree net whose loads' centre lies more than fanout_repeat um from its driver gets buffers along the
# way, evenly spaced, each driving the rest of the wire; unbroken, the top levels of a tree across the die
# took 175 ps at SS (run 9).
set fanout_repeat 40
set repeaters 0
foreach net [concat [list $root_net] [lmap buffer $tree_buffers {[$buffer findITerm Y] getNet}]] {
    set driver [$net getFirstOutput]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}}]
    lassign [pin_item $driver] from_x from_y
    lassign [centre $loads] to_x to_y
    set length [expr {double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $units}]
    set count [expr {int(ceil($length / $fanout_repeat)) - 1}]
    # Place the repeaters from the loads back to the driver, each on the net that the last one left
    set name [$net getName]
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set x [expr {round($from_x + $share * ($to_x - $from_x))}]
        set y [expr {round($from_y + $share * ($to_y - $from_y))}]
        set wire [$block findNet $name]
        set loads [lmap iterm [$wire getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        add_buffer $wire $loads $fanout_buffer ${fanout_port}_repeat_[incr repeaters] $x $y
    }
    if {$count > 0} {
        puts [format "%s: %s, %.0f um to its loads, %d repeaters" $fanout_port $name $length $count]
    }
}
puts "$fanout_port: $total tree buffers, $repeaters repeaters"

global_connect

# Legalize, then hold the tree from repair and route it on the clock layers, M4 to M7, where a wire across
# the die costs a third of what it does on M2 and M3
detailed_placement
check_placement -verbose
set tree_nets {}
set queue [list $root_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match ${fanout_port}_* [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
foreach net $tree_nets {
    $net setSigType CLOCK
    $net setDoNotTouch 1
}
puts "$fanout_port: [llength $tree_nets] nets in the tree, on the clock layers and held from repair"

# Report the tree on the estimated wires
estimate_parasitics -placement
report_fanout_port $fanout_port
report_checks -from [get_ports $fanout_port] -path_delay max -format full -fields {fanout cap slew}
write_timing_report $build/6_fanout_timing.rpt
write_db $build/6_fanout.odb
