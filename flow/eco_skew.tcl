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

# Swap to SLVT every LVT tree buffer whose registers are all later than the earliest plus the skew target
# The slew step's gate buffers put each gate that they drive one buffer below the arrival that the tree
# stage chose for it: in run 14 the correlator's line gates sat behind one, and their registers reached
# 338.4 ps at SS where the earliest clk_core register had 256.0 ps (82.3 ps of skew, limit 80). An SLVT
# buffer has the same footprint and pins, so the swap needs no routing.
set skew_clock clk_core
set skew_target 70.0
set arrivals [clock_pin_arrivals $skew_clock]
set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set bound [expr {$earliest + $skew_target}]
puts [format "Skew: %s, %d pins, %.1f to %.1f ps at SS, bound %.1f ps" $skew_clock [dict size $arrivals] \
          $earliest $latest $bound]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match BUF*_ASAP7_75t_L $master] || [[$inst getFirstOutput] getNet] eq "NULL"
        || [[[$inst getFirstOutput] getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set sinks [sinks_below $inst]
    if {![llength $sinks]} {
        continue
    }
    set late 1
    foreach sink $sinks {
        if {![dict exists $arrivals $sink] || [dict get $arrivals $sink] <= $bound} {
            set late 0
            break
        }
    }
    if {!$late} {
        continue
    }
    set faster [string map {_ASAP7_75t_L _ASAP7_75t_SL} $master]
    $inst swapMaster [[ord::get_db] findMaster $faster]
    puts [format "Skew: %s, %d pins below, %s to %s" [$inst getName] [llength $sinks] $master $faster]
    incr swapped
}
set arrivals [clock_pin_arrivals $skew_clock]
puts [format "Skew: %d buffers swapped; %s now %.1f to %.1f ps at SS" $swapped $skew_clock \
          [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
write_db $build/9_eco.odb
