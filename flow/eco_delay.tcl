# Maloja-PCE hold ECO by delay buffers

source [file dirname [info script]]/eco_settings.tcl
source [file dirname [info script]]/cts_slew.tcl
set build $::env(FLOW_BUILD)

# Read the ECO's database and its extraction at FF
read_db $build/9_eco.odb
set block [ord::get_db_block]
read_corner fast
set ::clock_tree_built 1
# Judge the ports as sign-off does: on extracted trees their hold needs no room for an estimate's error
set port_hold_margin 0.0
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef $build/9_eco.spef

# Find the endpoints that repair left under the hold margin
# repair_timing -hold leaves a few endpoints in every round (RSZ-0064): in run 10 the paths into eight scan
# inputs stayed at -16.6 ps. Each such pin gets a BUFx2 of its own just before it, up to three in series.
# The margin is a third of the flow's, unless the stage gives ECO_HOLD_MARGIN (ps), as the hold stage does.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set margin [expr {1e-12 * $::env(ECO_HOLD_MARGIN)}]
} else {
    set margin [expr {1e-12 * $hold_margin / 3.0}]
}
set places_before [cell_places $block]
set delay_master BUFx2_ASAP7_75t_L
set setup_room 150.0
# Names of the register and macro pins whose hold slack is under a bound
# The paths that the timer returns are freed by the next query, so their pins are read before any other.
# The bound is in seconds, as the timer's slacks are; find_timing_paths takes its -slack_max in the
# libraries' unit, ps. Given seconds, it read every bound as 0 ps: in run 12 the second hold ECO saw 15
# register pins under its "5 ps" margin, all of them under 0, where 396 were under 5 ps, and scan inputs at
# +0.1 to +0.7 ps fell under 0 once its routing had moved the wires around them.
proc hold_endpoints {bound} {
    set names {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
                      -slack_max [expr {1e12 * $bound}]] {
        set pin [$path pin]
        if {![$pin is_top_level_port]} {
            lappend names [get_full_name $pin]
        }
    }
    return $names
}
# The setup slack of each endpoint is read once, before any buffer goes in: in run 11, reading a pin's setup
# slack while the hold paths were still in use stopped the timer on an assertion (a table index out of
# range). Each buffer already in front of a pin counts as setup_step ps less. The endpoints read reach 20 ps
# above the margin, since a buffer on one load of a net speeds up its other loads: in run 11 three address
# pins of u_orbit.u_eph_ram1 fell under the margin once the first round had buffered those of u_eph_ram0.
set setup_step 30.0
set setup_slack {}
foreach name [hold_endpoints [expr {$margin + 20e-12}]] {
    dict set setup_slack $name [get_property [get_pins $name] slack_max]
}
# The incremental global route starts before any buffer goes in, so that the buffers' new nets get route
# guides: in run 11 the nets made before it reached detailed routing without guides and stayed unrouted.
remove_fillers
global_route -start_incremental

# Clock-tree slew on the extracted wires at FF, where the tree's buffer inputs can read slower than at SS
# (run 18's final database: 77.9 ps at FF and 76.8 at SS on the same pin): the driver of each tree net with
# an input over the bound takes the next drive up, round by round, since a larger buffer loads the net above
# it more. The timer reads each new driver on the net's extracted wires. The bound leaves room for the
# routing that follows (60 ps limit).
set tree_slew_bound 56.0
set slew_roots [clock_root_nets $block]
set resized {}
for {set round 1} {$round <= 4} {incr round} {
    lassign [worst_tree_slew $slew_roots] worst where
    puts [format "Clock slew ECO round %d: worst tree input %.1f ps at FF on %s" $round $worst $where]
    set changed [upsize_slow_tree_drivers $slew_roots $tree_slew_bound]
    if {![llength $changed]} {
        break
    }
    lappend resized {*}$changed
}
set resized [lsort -unique $resized]
lassign [worst_tree_slew $slew_roots] worst where
puts [format "Clock slew ECO: %d drivers resized; worst tree input %.1f ps at FF on %s" [llength $resized] \
          $worst $where]
if {$worst > $tree_slew_bound} {
    puts "Clock slew ECO: the tree is still over $tree_slew_bound ps"
}

# Buffer the far loads of slow extracted wires first, so that hold is judged with those buffers in
set slow_buffers [buffer_slow_wires $block $eco_slew_limit $eco_slew_fraction $eco_slew_span]
puts "Hold ECO: $slow_buffers buffers on slow wires"
set added {}
for {set round 1} {$round <= 3} {incr round} {
    set late {}
    foreach name [hold_endpoints $margin] {
        if {![dict exists $setup_slack $name]} {
            puts "Hold ECO: $name left, under the margin only after the first round"
            continue
        }
        # Leave a pin whose setup could not take the delay: at SS setup runs about 110 ps below FF (run 9)
        set setup [dict get $setup_slack $name]
        if {![string is double -strict $setup]} {
            puts "Hold ECO: $name left, no setup slack"
            continue
        }
        set setup [expr {$setup - $setup_step * [llength [lsearch -all -exact $added $name]]}]
        if {$setup < $setup_room} {
            puts "Hold ECO: $name left, setup slack $setup ps at FF"
            continue
        }
        lappend late $name
    }
    puts [format "Hold ECO round %d: %d endpoints under %.1f ps" $round [llength $late] [expr {1e12 * $margin}]]
    if {![llength $late]} {
        break
    }
    foreach name $late {
        set index [llength $added]
        insert_buffer -buffer_cell $delay_master -load_pins [get_pins $name] \
            -buffer_name hold_eco_${index}_ -net_name hold_eco_net_${index}_
        lappend added $name
    }
}
set late [hold_endpoints $margin]
puts "Hold ECO: [llength $added] delay buffers, [llength $late] endpoints still under the margin"
if {![llength $added] && !$slow_buffers && ![llength $resized]} {
    file copy -force $build/9_eco.odb $build/9_eco_delay.odb
    exit
}

# Place the new buffers with every other cell held, each first at its load
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold_eco_* [$inst getName]] || [string match eco_slew_buffer* [$inst getName]]} {
        lappend buffers $inst
    }
}
foreach buffer $buffers {
    if {![$buffer isPlaced]} {
        set load [lindex [[[$buffer findITerm Y] getNet] getITerms] 0]
        foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                set load $iterm
            }
        }
        $buffer setLocation {*}[[$load getInst] getLocation]
        $buffer setPlacementStatus PLACED
    }
}
legalize_changed $block $places_before

# Route again the nets of the new buffers and of the resized tree drivers; if detailed routing stops, keep the
# database as it came in
set changed_cells $buffers
foreach name $resized {
    lappend changed_cells [$block findInst $name]
}
if {![route_again $block [cell_nets $changed_cells] $build/9_eco_delay_drc.rpt]} {
    puts "Hold ECO: ABANDONED, detailed routing stopped; 9_eco_delay.odb is the unchanged 9_eco.odb"
    file copy -force $build/9_eco.odb $build/9_eco_delay.odb
    exit
}
write_db $build/9_eco_delay.odb
