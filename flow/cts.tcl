# Maloja-PCE register clock trees

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/6_cts_gates.odb slow
source $build/6_sram_clocks.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# The clock pins that a tree ends on (registers, gates, SRAMs)
proc tree_sinks {net} {
    set sinks {}
    foreach net [tree_nets $net] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && ![is_tree_buffer $inst]} {
                lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            }
        }
    }
    return $sinks
}
# Leaf nets: those that end on something other than a tree buffer
proc tree_leaves {net} {
    set leaves {}
    foreach net [tree_nets $net] {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && ![is_tree_buffer [$iterm getInst]]} {
                lappend leaves $net
                break
            }
        }
    }
    return $leaves
}
proc mean_arrival {pins} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    if {$count == 0} {
        return ""
    }
    return [expr {$sum / $count}]
}
proc driver_arrival {net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0.0
    }
    return [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise]
}
proc net_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [iterm_location $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
    return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / 1000.0}]
}
# The leaf net whose driver is nearest to a pin
proc nearest_leaf {root iterm} {
    set here [iterm_location $iterm]
    set best $root
    set best_distance inf
    foreach leaf [tree_leaves $root] {
        if {[$leaf getFirstOutput] eq "NULL"} {
            continue
        }
        set d [distance [net_location $leaf] $here]
        if {$d < $best_distance} {
            set best $leaf
            set best_distance $d
        }
    }
    return $best
}

# Bring every register of a gated tree to the tree's full depth
# The builder leaves an odd register on an upper branch: in run 10 one FIFO clk_div2 register hung two levels
# above its neighbours and took its clock 90 ps early. Each such group gets buffers in series, one a level.
set deepened 0
set chain_master [[ord::get_db] findMaster $cts_cluster_buffer]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set root [[$inst findITerm GCLK] getNet]
    if {$root eq "NULL"} {
        continue
    }
    set shallow {}
    set deepest 0
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            if {[string match BUF* [[$load getMaster] getName]]} {
                lappend queue [list [[$load findITerm Y] getNet] [expr {$depth + 1}]]
            } else {
                lappend sinks $iterm
            }
        }
        if {[llength $sinks]} {
            set deepest [expr {max($deepest, $depth)}]
            lappend shallow [list $net $depth $sinks]
        }
    }
    foreach entry $shallow {
        lassign $entry net depth sinks
        for {} {$depth < $deepest} {incr depth} {
            drive_group $net $sinks $chain_master clkbuf_depth_[incr deepened]
            set net [[lindex $sinks 0] getNet]
        }
    }
}
puts "Buffers added to bring registers to their tree's depth: $deepened"

# The clock gates, taken off clk_core while its register tree is built
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        lappend gates $inst
        [$inst findITerm CLK] disconnect
    }
}
set root_nets {}
foreach port {clk_core clk_rf clk_gnss} {
    lappend root_nets [[[$block findBTerm $port] getNet] getName]
}
set core_net [[$block findBTerm clk_core] getNet]
clock_tree_synthesis -clk_nets [join $root_nets " "] -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_cluster_buffer -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -dont_use_dummy_load

# Split the wide branches of the clk_rf and clk_gnss trees
# clk_core's deeper tree keeps its branches narrow, and a level more there would cost insertion delay.
split_wide_branches {clk_rf clk_gnss} $cts_branch_span $cts_cluster_buffer

# Hang each gate first on the nearest clk_core leaf, to read its delay to its own registers
set core_leaves [tree_leaves $core_net]
foreach gate $gates {
    [$gate findITerm CLK] connect [nearest_leaf $core_net [$gate findITerm CLK]]
}
estimate_parasitics -placement
set core_sinks {}
foreach pin [tree_sinks $core_net] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend core_sinks $pin
    }
}
set core_mean [mean_arrival $core_sinks]
puts [format "clk_core registers: %d, mean arrival %.1f ps at the slow corner" [llength $core_sinks] $core_mean]
set gate_delay {}
foreach gate $gates {
    set name [$gate getName]
    set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
    set at_gate [get_property [get_pins $name/CLK] arrival_max_rise]
    set below [mean_arrival $sinks]
    if {$below eq ""} {
        set below $at_gate
    }
    dict set gate_delay $name [expr {$below - $at_gate}]
}

# Then move each gate to the clk_core tree net whose arrival plus the gate's delay comes
# nearest the clk_core mean; a micrometre of wire counts as 0.1 ps, so that near equals
# go to the nearest driver
set taps {}
foreach net [tree_nets $core_net] {
    lappend taps [list $net [driver_arrival $net] [net_location $net]]
}
foreach gate $gates {
    set name [$gate getName]
    set iterm [$gate findITerm CLK]
    set target [expr {$core_mean - [dict get $gate_delay $name]}]
    set here [iterm_location $iterm]
    set best ""
    set best_cost inf
    foreach tap $taps {
        lassign $tap net arrival location
        set cost [expr {abs($arrival - $target) + 0.1 * [distance $location $here]}]
        if {$cost < $best_cost} {
            set best $tap
            set best_cost $cost
        }
    }
    lassign $best net arrival
    $iterm disconnect
    $iterm connect $net
    puts [format "Gate %-55s %6.1f ps to its registers, tap wanted at %6.1f ps, on %s at %6.1f ps" \
              $name [dict get $gate_delay $name] $target [$net getName] $arrival]
}

# Give each SRAM clock pin a buffer of its own, driven from the net that drives the nearest leaf buffer of its
# clock: the pin then sits at the leaves' depth without loading a leaf net (hung on a leaf net directly, the
# long wire to the macro's pin slowed that leaf's edge to 158 ps at SS). The buffer goes midway between that
# leaf buffer and the pin: beside the macro it stretched the upper net, whose edge reached 85 ps at SS (run 9),
# and beside the leaf buffer the macro's pin reached 95 ps at SS on estimated wires.
set sram_buffer_master [[ord::get_db] findMaster $cts_cluster_buffer]
foreach entry $sram_clocks {
    lassign $entry inst_name pin net_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set leaf [nearest_leaf [$block findNet $net_name] $iterm]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
        $iterm connect $leaf
        puts "$inst_name/$pin on [$leaf getName]"
        continue
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    set name "clkbuf_sram_[string map {. _ / _} $inst_name]_$pin"
    set buffer [odb::dbInst_create $block $sram_buffer_master $name]
    lassign [[$driver getInst] getLocation] leaf_x leaf_y
    set pin_box [$iterm getBBox]
    $buffer setLocation [expr {($leaf_x + [$pin_box xMin]) / 2}] [expr {($leaf_y + [$pin_box yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts "$inst_name/$pin on its own buffer $name, towards the driver of [$leaf getName]"
}

# Clock-path slew: gates far from their net's driver, heavy tree nets, the bb_clk output buffer
source [file dirname [info script]]/cts_slew.tcl
set slew_roots [clock_root_nets $block]
estimate_parasitics -placement
puts "Clock slew: [buffer_far_gates $slew_roots $cts_gate_slew $cts_gate_span $cts_root_buffer] gate buffers"
# Split again on the legalized tree while a pass changes it: a twin's own net can still be over the bound,
# and legalization moves the buffers that the steps place (one gate net read 71 ps after a single pass)
for {set pass 1} {$pass <= 6} {incr pass} {
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set changed [split_heavy_nets $slew_roots $cts_net_slew 4 $cts_many_loads $cts_cluster_buffer]
    puts "Clock slew: pass $pass, $changed buffers added, resized or moved on slow nets"
    if {!$changed} {
        break
    }
}
estimate_parasitics -placement
puts "Clock slew: [upsize_port_buffers bb_clk $cts_port_slew $cts_port_buffers] port buffers resized"
global_connect

# Legalize the tree's buffers
detailed_placement
check_placement -verbose

# Port budgets follow the tree: read the constraints again with propagated clocks
set ::clock_tree_built 1
read_flow_constraints
estimate_parasitics -placement
report_clock_skew
write_timing_report $build/6_cts_tree_timing.rpt
write_db $build/6_cts_tree.odb
