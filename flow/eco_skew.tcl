# Maloja-PCE clock skew trim on the routed database

source [file dirname [info script]]/eco_settings.tcl
set build $::env(FLOW_BUILD)

# Read the ECO's database and its extraction at SS
read_db $build/9_eco.odb
set block [ord::get_db_block]
read_corner slow
set ::clock_tree_built 1
read_flow_constraints
read_spef $build/9_eco.spef

# Late arrival at each register and macro clock pin of a clock (ps)
proc clock_pin_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
        if {[string match {ICG*} [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival]} {
            dict set arrivals [string map {\\ {}} [get_full_name $pin]] $arrival
        }
    }
    return $arrivals
}

# Clock pins of registers and macros below a tree buffer, through buffers and clock gates
# The database escapes the brackets of a flattened name and the timer does not, so both drop the escapes.
proc sinks_below {inst} {
    set sinks {}
    set queue [list [[$inst getFirstOutput] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set name [[$load getMaster] getName]
            if {[string match BUF* $name] || ([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
                set below [[$load getFirstOutput] getNet]
                if {$below ne "NULL"} {
                    lappend queue $below
                }
            } elseif {![string match ICG* $name]} {
                lappend sinks [string map {\\ {}} [$load getName]]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

# Worst setup slack at SS of each register and macro below a clock, over its data inputs or its outputs (ps)
proc sink_setup_slacks {arrivals direction} {
    set slacks {}
    foreach pin [get_pins -hierarchical {*/CLK */clk */rclk */wclk}] {
        set name [string map {\\ {}} [get_full_name $pin]]
        if {![dict exists $arrivals $name]} {
            continue
        }
        set worst inf
        foreach other [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==$direction"] {
            if {[get_full_name $other] eq [get_full_name $pin]} {
                continue
            }
            set slack [get_property $other slack_max]
            if {[string is double -strict $slack] && $slack < $worst} {
                set worst $slack
            }
        }
        dict set slacks $name $worst
    }
    return $slacks
}

# Swap to another flavour each LVT tree buffer whose registers all lie between low and high and one of them
# above need, unless one has under skew_setup_room of setup slack in its slacks. Prints the new spread of the
# clock's registers and returns the number of buffers swapped.
proc swap_tree_buffers {clock arrivals slacks low high need flavour} {
    set swapped 0
    set held 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF*_ASAP7_75t_L $master] || [[$inst getFirstOutput] getNet] eq "NULL"
            || [[[$inst getFirstOutput] getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set sinks [sinks_below $inst]
        if {![llength $sinks]} {
            continue
        }
        set take 1
        set over 0
        set room 1
        foreach sink $sinks {
            if {![dict exists $arrivals $sink] || [dict get $arrivals $sink] <= $low
                || [dict get $arrivals $sink] >= $high} {
                set take 0
                break
            }
            if {[dict get $arrivals $sink] > $need} {
                set over 1
            }
            if {[dict get $slacks $sink] < $::skew_setup_room} {
                set room 0
            }
        }
        if {!$take || !$over} {
            continue
        }
        if {!$room} {
            incr held
            continue
        }
        set other [string map [list _ASAP7_75t_L _ASAP7_75t_$flavour] $master]
        $inst swapMaster [[ord::get_db] findMaster $other]
        puts [format "Skew: %s, %d pins below, %s to %s" [$inst getName] [llength $sinks] $master $other]
        incr swapped
    }
    set arrivals [clock_pin_arrivals $clock]
    puts [format "Skew: %d buffers swapped, %d held for setup; %s now %.1f to %.1f ps at SS" $swapped $held $clock \
              [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
    return $swapped
}

# Speed up late registers, and slow down early ones where insertion allows
# The late side swaps to SLVT each buffer above a register later than the bound (the earliest plus the skew
# target, or the insertion target if that is earlier) whose registers all lie skew_room past the earliest, with
# setup room on their data inputs, since their clock then comes earlier. A pass swaps every buffer on a path at
# once, which took up to 20 ps off a register in run 16's trees, so skew_room keeps the earliest registers where
# they are. The early side swaps to RVT each buffer whose registers all lie skew_target before the latest, with
# setup room on their outputs, since they then launch later. The slew step's gate buffers put each gate that
# they drive one buffer below the arrival that the tree stage chose for it: in run 14 the correlator's line
# gates sat behind one (82.3 ps of skew at SS, limit 80). In run 16 clk_core's line 0 reached 366.9 ps
# (insertion limit 350) three buffers below its gate, and the configuration unit's clk_div2 registers 376.9 ps
# where the uplink's had 273.6 ps (103.3 ps of skew). Both flavours have the same footprint and pins as LVT,
# so the swaps need no routing.
set skew_target 70.0
set skew_room 35.0
set skew_setup_room 40.0
set insertion_targets {clk_core 335.0 clk_div2 405.0 clk_div4 405.0}
foreach skew_clock [dict keys $insertion_targets] {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set arrivals [clock_pin_arrivals $skew_clock]
        set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
        set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
        set bound [expr {min($earliest + $skew_target, [dict get $insertion_targets $skew_clock])}]
        puts [format "Skew: %s pass %d, %d pins, %.1f to %.1f ps at SS, bound %.1f ps" $skew_clock $pass \
                  [dict size $arrivals] $earliest $latest $bound]
        if {$latest <= $bound} {
            break
        }
        set slacks [sink_setup_slacks $arrivals input]
        if {![swap_tree_buffers $skew_clock $arrivals $slacks [expr {$earliest + $skew_room}] inf $bound SL]} {
            break
        }
    }
    set arrivals [clock_pin_arrivals $skew_clock]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    if {$earliest < $latest - $skew_target && $latest <= [dict get $insertion_targets $skew_clock]} {
        set slacks [sink_setup_slacks $arrivals output]
        swap_tree_buffers $skew_clock $arrivals $slacks -inf [expr {$latest - $skew_target}] -inf R
    }
}

# List the slow wires at SS for the delay-buffer step, which judges the wires at FF
write_slow_wires $block $eco_slew_limit $eco_slew_fraction $eco_slew_span
write_db $build/9_eco.odb
