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
# The command returns the worst path of each path group, in the order of the groups
proc report_fanout_port {port} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "$port: no timed path"
    }
    set worst [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]
    puts [format "%s: worst setup slack %.1f ps at SS" $port [expr {1e12 * $worst}]]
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
$port_buffer swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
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
# The tree is SLVT, with BUFx16f above the leaves: with LVT BUFx12 throughout, its paths into clk_div4
# registers, which have 108 ps of uncertainty, read -121 ps at SS on the placement's estimate, -58 ps in SLVT,
# and -31 ps with BUFx16f above the leaves and on the repeaters
set fanout_leaf_buffer BUFx12_ASAP7_75t_SL
set fanout_branch 6
set fanout_branch_span 60
set fanout_buffer BUFx16f_ASAP7_75t_SL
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
# Each tree net gets repeaters every fanout_repeat um from its driver toward its loads' centre, and then
# from there toward each load that still lies further away; unbroken, the top levels of a tree across the
# die took 175 ps at SS (run 9), and one top buffer driving five branches of up to 120 um took 107 ps.
# BUFx16f repeaters 40, 60 and 80 um apart gave -57.4, -22.8 and -37.6 ps at SS on the placement's estimate.
set fanout_repeat 60
set repeaters 0
proc distance_um {from to} {
    return [expr {double(abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])) \
                  / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
# Put buffers evenly from a point to a target, the last one driving the loads; returns the net that the
# loads hang on
proc repeat {net loads from to} {
    set count [expr {int(ceil([distance_um $from $to] / $::fanout_repeat)) - 1}]
    lassign $from from_x from_y
    lassign $to to_x to_y
    for {set step $count} {$step >= 1} {incr step -1} {
        set share [expr {double($step) / ($count + 1)}]
        set x [expr {round($from_x + $share * ($to_x - $from_x))}]
        set y [expr {round($from_y + $share * ($to_y - $from_y))}]
        set buffer [add_buffer $net $loads $::fanout_buffer ${::fanout_port}_repeat_[incr ::repeaters] $x $y]
        set loads [list [$buffer findITerm A]]
    }
    return [[lindex $loads 0] getNet]
}
foreach net [concat [list $root_net] [lmap buffer $tree_buffers {[$buffer findITerm Y] getNet}]] {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set trunk [repeat $net $loads [pin_item [$net getFirstOutput]] [centre [lmap iterm $loads {pin_item $iterm}]]]
    set from [pin_item [$trunk getFirstOutput]]
    foreach iterm $loads {
        repeat $trunk [list $iterm] $from [pin_item $iterm]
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
