# Maloja-PCE settings of the stages after placement

source [file dirname [info script]]/settings.tcl

# Clock wire model of the stages from the trees on, in kOhm and fF per um
# Fitted to the global route's estimate of the tree nets above the leaves (root, level and gate nets), whose
# routes run on M4 to M7 with vias down to the pins. Against M5's figures alone the global route read 7.7%
# higher on average and 18% at worst; against these, 1.6% lower on average and 12.4% higher at worst. Leaf
# nets are short, and their estimate does not move with the model.
set clock_wire_rc {0.025 0.19}
if {[info commands open_placed_stage] eq ""} {
    rename open_stage open_placed_stage
    proc open_stage {database corner} {
        open_placed_stage $database $corner
        set_wire_rc -clock -resistance [lindex $::clock_wire_rc 0] -capacitance [lindex $::clock_wire_rc 1]
    }
}

# Clock trees
# The SRAMs have a typical view only, so the same Liberty serves both corners.
# BUFx16f on the trunks took the latest clk_core register from 395 to 368 ps at SS on estimated wires
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
# Register clusters of up to 24 sinks within 40 um, each driven by a BUFx12: five levels below the root
# for clk_core where clusters of 10 (the builder's choice) gave seven, and 461 buffers instead of 1,355
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_cluster_buffer BUFx12_ASAP7_75t_L
# Repeaters on the trees' upper branches at most 40 um apart: unbroken, the branches that fan out to
# distant leaf buffers reached 95 ps of slew at SS (run 9 routed)
set cts_buffer_distance 40
# Widest spread of leaf buffers on one branch of a gated tree before the branches get another level
set cts_branch_span 80

# Clock-path slew after the trees (flow/cts_slew.tcl): bounds in ps at SS on the placement's estimated wires,
# the span of a group of gates in um, and the number of buffer loads that splits a net whatever its estimate.
# The bounds are the 60 ps limit over 1.124, the highest ratio of the global route's estimate to this one
# on any tree net above the leaves.
set cts_gate_slew 53
set cts_gate_span 60
set cts_net_slew 53
set cts_many_loads 18
# Farthest that a twin stands from the buffer that it halves (um)
set cts_twin_reach 20.0
set cts_port_slew 50
set cts_port_buffers {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
# Bound on the global routes' estimate at SS for the tree nets' inputs (flow/grt.tcl), against the 60 ps limit
set grt_clock_slew 54
set cts_gate_sizes {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
# Widest spread of registers on one leaf of a gated tree before its leaves get another level, in groups of 12
set cts_leaf_span 80
set cts_leaf_group 12
set sram_clock_pins {clk wclk rclk}
# Hold margin at FF beyond the SDC's 8 ps uncertainty: 15 ps took 11,185 hold buffers after the tree,
# most of them on scan connections; 5 ps covers the change from placed to extracted wires
set hold_margin 5.0
# Hold on the global routes: the flow's margin, and more at the SRAM inputs, whose wires run to the macros'
# left edges on M4. In run 16, sign-off read -4.5 ps at FF at u_fifos.u_ul_ram2's wen_in after 8 ps there.
set grt_hold_margin 8.0
set sdc_hold_uncertainty 8.0
set grt_sram_hold_margin 10.0
# Share of the slew and capacitance limits that repair on the global routes leaves for the routed wires (%)
set grt_slew_margin 20

# Global routing: share of each layer's tracks held back from the router
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}

# Detailed routing
set detail_route_iterations 64

# Centre of a pin's cell, in database units
proc iterm_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Below a clock root, every buffer belongs to the tree: the builder's, and those that repair put on the root wire
proc is_tree_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
# Every net of a tree, from its root through the tree's buffers
proc tree_nets {net} {
    set nets {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend nets $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_tree_buffer $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return $nets
}
proc tree_buffer_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
proc span_um {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                 + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
# Halve a group of loads across its longer side until each part holds at most size
proc bisect {iterms {size 4}} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set points {}
    foreach iterm $iterms {
        lappend points [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set index [expr {[span_axis $points 1] >= [span_axis $points 2] ? 1 : 2}]
    set sorted [lmap point [lsort -integer -index $index $points] { lindex $point 0 }]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}
proc span_axis {points index} {
    set values [lmap point $points { lindex $point $index }]
    return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}
# Drive a group of a net's loads from a new buffer in the middle of the group, on a net of its own
proc drive_group {net group master name} {
    set block [ord::get_db_block]
    set xs [lmap iterm $group { lindex [[$iterm getInst] getLocation] 0 }]
    set ys [lmap iterm $group { lindex [[$iterm getInst] getLocation] 1 }]
    set buffer [odb::dbInst_create $block $master ${name}_[$net getName]]
    $buffer setLocation [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
        [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block [string map {clkbuf clknet} $name]_[$net getName]]
    $branch setSigType CLOCK
    foreach iterm $group {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
}

# Split the branches above the leaves of each tree that spreads its leaf buffers wide
# The builder stops branching at 15 leaf buffers, so on a gate whose registers lie far apart one net fed
# 15 leaf buffers over 190 um, and their inputs reached 120 ps at SS (u_fifos.clk_div2). Where any branch
# above the leaves of a tree is that wide, every such branch of the tree gets one more level, a buffer for
# each group of up to four leaf buffers, so that the tree stays balanced. Returns the buffers added.
proc split_wide_branches {names span master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach name $names {
        set branches {}
        set queue [list [$block findNet $name]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set loads [tree_buffer_loads $net]
            set above_leaves [expr {[llength $loads] > 0}]
            foreach iterm $loads {
                set below [[[$iterm getInst] findITerm Y] getNet]
                if {$below ne "NULL" && [llength [tree_buffer_loads $below]]} {
                    set above_leaves 0
                    lappend queue $below
                }
            }
            if {$above_leaves} {
                lappend branches $net
            }
        }
        set widest 0.0
        foreach net $branches {
            set widest [expr {max($widest, [span_um [tree_buffer_loads $net]])}]
        }
        if {$widest <= $span} {
            continue
        }
        foreach net $branches {
            foreach group [bisect [tree_buffer_loads $net]] {
                drive_group $net $group $master clkbuf_branch_[incr added]
            }
        }
        puts [format "Tree %s: widest branch %.0f um, %d branches split" $name $widest [llength $branches]]
    }
    return $added
}

# Split the leaves of each tree that spreads its registers wide
# The builder made no leaf clusters for the uplink's clk_div2 registers, so its last branches drove up to
# 20 registers each over 150 um of wire, at up to 86 ps of slew at SS on estimated wires. Where any leaf of
# a tree is that wide, every leaf of the tree gets one more level, a buffer for each group of up to size
# registers. Returns the buffers added.
proc split_wide_leaves {names span size master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach name $names {
        set leaves {}
        set queue [list [$block findNet $name]]
        while {[llength $queue]} {
            set queue [lassign $queue net]
            set sinks {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    set below [[[$iterm getInst] findITerm Y] getNet]
                    if {$below ne "NULL"} {
                        lappend queue $below
                    }
                } else {
                    lappend sinks $iterm
                }
            }
            if {[llength $sinks] > 1} {
                lappend leaves [list $net $sinks]
            }
        }
        set widest 0.0
        foreach leaf $leaves {
            set widest [expr {max($widest, [span_um [lindex $leaf 1]])}]
        }
        if {$widest <= $span} {
            continue
        }
        foreach leaf $leaves {
            lassign $leaf net sinks
            foreach group [bisect $sinks $size] {
                drive_group $net $group $master clkbuf_leafsplit_[incr added]
            }
        }
        puts [format "Tree %s: widest leaf %.0f um, %d leaves split" $name $widest [llength $leaves]]
    }
    return $added
}
