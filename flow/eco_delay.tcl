# Maloja-PCE hold ECO by delay buffers

source [file dirname [info script]]/eco_settings.tcl
set build $::env(FLOW_BUILD)

# Read the ECO's database and its extraction at FF
read_db $build/9_eco.odb
set block [ord::get_db_block]
read_corner fast
set ::clock_tree_built 1
read_flow_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_spef $build/9_eco.spef

# Find the endpoints that repair left under the hold margin
# repair_timing -hold leaves a few endpoints in every round (RSZ-0064): in run 10 the paths into eight scan
# inputs stayed at -16.6 ps. Each such pin gets a BUFx2 of its own just before it, up to three in series.
set margin [expr {1e-12 * $hold_margin / 3.0}]
set places_before [cell_places $block]
set delay_master BUFx2_ASAP7_75t_L
set setup_room 150.0
set added {}
for {set round 1} {$round <= 3} {incr round} {
    set late {}
    foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
        set pin [$path pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        # Leave a pin whose setup could not take the delay: at SS setup runs about 110 ps below FF (run 9)
        set setup [get_property [get_pins [get_full_name $pin]] slack_max]
        if {![string is double -strict $setup] || $setup < $setup_room} {
            puts "Hold ECO: [get_full_name $pin] left, setup slack $setup ps at FF"
            continue
        }
        lappend late [get_full_name $pin]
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
set late [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
puts "Hold ECO: [llength $added] delay buffers, [llength $late] endpoints still under the margin"
if {![llength $added]} {
    write_db $build/9_eco_delay.odb
    exit
}

# Place the new buffers with every other cell held, each first at its load
set buffers {}
foreach inst [$block getInsts] {
    if {[string match hold_eco_* [$inst getName]]} {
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
remove_fillers
global_route -start_incremental
legalize_changed $block $places_before

# Route again the new buffers' nets and the nets of the cells beside them; if detailed routing stops, keep
# the database as it came in
if {![route_again $block [nets_near $block $buffers 2.0] $build/9_eco_delay_drc.rpt]} {
    puts "Hold ECO: ABANDONED, detailed routing stopped; 9_eco_delay.odb is the unchanged 9_eco.odb"
    file copy -force $build/9_eco.odb $build/9_eco_delay.odb
    exit
}
write_db $build/9_eco_delay.odb
