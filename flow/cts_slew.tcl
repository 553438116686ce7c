# Maloja-PCE clock-path slew steps

# Slew of a pin on the current parasitics (ps)
proc iterm_slew {iterm} {
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {![string is double -strict $slew]} {
        return 0.0
    }
    return $slew
}

# Every net of each clock tree, gated trees included: from each root, through tree buffers and clock gates
proc all_tree_nets {roots} {
    set nets {}
    set queue $roots
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue root]
        foreach net [tree_nets $root] {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            lappend nets $net
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]
                    && [[$iterm getMTerm] getName] eq "CLK"} {
                    set gclk [[$inst findITerm GCLK] getNet]
                    if {$gclk ne "NULL"} {
                        lappend queue $gclk
                    }
                }
            }
        }
    }
    return $nets
}

# Gates whose CLK pin is over the bound: each net's such gates, in groups that span at most span um, get one
# buffer a group, midway between the net's driver and the group's centre. Returns the buffers added.
proc buffer_far_gates {roots bound span master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set added 0
    foreach net [all_tree_nets $roots] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set far {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]
                && [[$iterm getMTerm] getName] eq "CLK" && [iterm_slew $iterm] > $bound} {
                lappend far $iterm
            }
        }
        if {![llength $far]} {
            continue
        }
        lassign [iterm_location $driver] driver_x driver_y
        foreach group [cluster_by_span $far $span] {
            set xs [lmap iterm $group { lindex [iterm_location $iterm] 0 }]
            set ys [lmap iterm $group { lindex [iterm_location $iterm] 1 }]
            set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
            set name clkbuf_gates_[incr added]_[$net getName]
            set buffer [odb::dbInst_create $block $master $name]
            $buffer setLocation [expr {round(($driver_x + $centre_x) / 2.0)}] [expr {round(($driver_y + $centre_y) / 2.0)}]
            $buffer setPlacementStatus PLACED
            set branch [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
            $branch setSigType CLOCK
            foreach iterm $group {
                puts [format "Clock slew: gate %s at %.1f ps on %s, moved to %s" [[$iterm getInst] getName] \
                          [iterm_slew $iterm] [$net getName] $name]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $branch
        }
    }
    return $added
}

# Halve a group of pins across its longer side until each part spans at most span um
proc cluster_by_span {iterms span} {
    if {[llength $iterms] < 2 || [span_um $iterms] <= $span} {
        return [list $iterms]
    }
    set halves [bisect $iterms [expr {([llength $iterms] + 1) / 2}]]
    return [concat [cluster_by_span [lindex $halves 0] $span] [cluster_by_span [lindex $halves 1] $span]]
}

# Tree nets over the bound, or that drive at least many_loads buffers: the driver gets a twin on its input net,
# and the twin drives the half of the loads that lies away from the driver; where the input net is a tree's
# root net, each half gets a buffer of its own. A net of buffers counts from min_loads of them; a net with
# fewer buffers than that counts all its loads (registers, gates, macros, buffers) from two, and with one load
# over the bound its driver takes the next size, or moves halfway toward the load if it is the largest.
# Returns the buffers added, resized or moved.
proc split_heavy_nets {roots bound min_loads many_loads group_master_name} {
    set block [ord::get_db_block]
    set group_master [[ord::get_db] findMaster $group_master_name]
    set added 0
    foreach net [all_tree_nets $roots] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set worst 0.0
        set inputs {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set worst [expr {max($worst, [iterm_slew $iterm])}]
                lappend inputs $iterm
            }
        }
        set loads [tree_buffer_loads $net]
        set fewest $min_loads
        set most $many_loads
        if {[llength $loads] < $min_loads && [llength $inputs] > [llength $loads]} {
            set loads $inputs
            set fewest 2
            set most inf
            if {[llength $loads] == 1 && $worst > $bound} {
                # The largest buffer moves halfway toward its one load instead
                set inst [$driver getInst]
                set at [lsearch -exact $::cts_buffers [[$inst getMaster] getName]]
                if {$at >= 0 && $at + 1 < [llength $::cts_buffers]} {
                    set bigger [lindex $::cts_buffers [expr {$at + 1}]]
                    puts [format "Clock slew: %s drove one load at %.1f ps; %s to %s" [$net getName] $worst \
                              [[$inst getMaster] getName] $bigger]
                    $inst swapMaster [[ord::get_db] findMaster $bigger]
                } else {
                    lassign [$inst getLocation] x y
                    lassign [iterm_location [lindex $loads 0]] load_x load_y
                    $inst setLocation [expr {round(($x + $load_x) / 2.0)}] [expr {round(($y + $load_y) / 2.0)}]
                    puts [format "Clock slew: %s drove one load at %.1f ps; its driver moved halfway toward it" \
                              [$net getName] $worst]
                }
                incr added
                continue
            }
        }
        # A net of two or three buffers is not split; over the bound, its driver takes the next drive up. A
        # twin adds itself to such a net: a buffer's two loads and a twin placed at the far half's centre.
        if {[llength $loads] < $fewest} {
            if {$worst > $bound && [upsize_tree_driver [$driver getInst] $net $worst]} {
                incr added
            }
            continue
        }
        if {$worst <= $bound && [llength $loads] < $most} {
            continue
        }
        # The loads in two halves across the group's longer side; the twin takes the half whose centre lies
        # further from the driver
        lassign [bisect $loads [expr {([llength $loads] + 1) / 2}]] first second
        set here [iterm_location $driver]
        set centres {}
        foreach half [list $first $second] {
            set xs [lmap iterm $half { lindex [iterm_location $iterm] 0 }]
            set ys [lmap iterm $half { lindex [iterm_location $iterm] 1 }]
            lappend centres [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
                                 [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
        }
        if {[distance [lindex $centres 0] $here] > [distance [lindex $centres 1] $here]} {
            set moved $first
            set centre [lindex $centres 0]
        } else {
            set moved $second
            set centre [lindex $centres 1]
        }
        # The twin stands at most cts_twin_reach um from its original, on the way to the far half's centre:
        # the net above takes the twin's input wire, unbuffered. Placed at the centres themselves, the twins
        # below the uplink's clk_div2 tree lay up to 105 um from the net's driver, and that net read 98 ps at
        # SS on the placement's estimate (run 19's first tree stage).
        set way [distance $centre $here]
        if {$way > $::cts_twin_reach} {
            set share [expr {$::cts_twin_reach / $way}]
            set centre [list [expr {round([lindex $here 0] + $share * ([lindex $centre 0] - [lindex $here 0]))}] \
                            [expr {round([lindex $here 1] + $share * ([lindex $centre 1] - [lindex $here 1]))}]]
        }
        set inst [$driver getInst]
        # The root net of a tree, whose buffer a port drives, takes no twin: on run 11's placement the clk_rf
        # root's four buffers went from 67 to 80 ps with two twins, and each half gets a buffer of its own
        set parent [[$inst findITerm A] getNet]
        set parent_driver [$parent getFirstOutput]
        set root 0
        set gate NULL
        if {$parent_driver ne "NULL"} {
            set parent_inst [$parent_driver getInst]
            set parent_input [$parent_inst findITerm A]
            if {[string match ICG* [[$parent_inst getMaster] getName]]} {
                set gate $parent_inst
            } elseif {$parent_input ne "NULL" && [llength [[$parent_input getNet] getBTerms]]} {
                set root 1
            }
        }
        # A clock gate above the root takes twice its drive with the twin: in run 16 the FIFO unit's clk_div2
        # gate, an ICGx2, drove its root buffer and a twin 44 um away, and its output reached 79 ps at SS
        if {$gate ne "NULL"} {
            set at [lsearch -exact $::cts_gate_sizes [[$gate getMaster] getName]]
            if {$at >= 0 && $at + 1 < [llength $::cts_gate_sizes]} {
                set bigger [lindex $::cts_gate_sizes [expr {min($at + 2, [llength $::cts_gate_sizes] - 1)}]]
                puts [format "Clock slew: %s, above a twin, %s to %s" [$gate getName] [[$gate getMaster] getName] $bigger]
                $gate swapMaster [[ord::get_db] findMaster $bigger]
            }
        }
        if {$root} {
            foreach half [list $first $second] {
                drive_group $net $half $group_master clkbuf_level_[incr added]
            }
            puts [format "Clock slew: %s drove %d loads, worst input %.1f ps; split under two buffers" \
                      [$net getName] [llength $loads] $worst]
            continue
        }
        set name clkbuf_twin_[incr added]_[$inst getName]
        set twin [odb::dbInst_create $block [$inst getMaster] $name]
        $twin setLocation {*}$centre
        $twin setPlacementStatus PLACED
        set branch [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
        $branch setSigType CLOCK
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $branch
        }
        [$twin findITerm A] connect [[$inst findITerm A] getNet]
        [$twin findITerm Y] connect $branch
        puts [format "Clock slew: %s drove %d loads, worst input %.1f ps; %s takes %d of them" \
                  [$net getName] [llength $loads] $worst $name [llength $moved]]
    }
    return $added
}

# The buffer that drives each named output port takes the next size up while its output is over the bound
proc upsize_port_buffers {ports bound sizes} {
    set block [ord::get_db_block]
    set changed 0
    foreach port $ports {
        set driver [[[$block findBTerm $port] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "output port $port has no driving cell"
        }
        set inst [$driver getInst]
        set slew [iterm_slew $driver]
        set at [lsearch -exact $sizes [[$inst getMaster] getName]]
        if {$slew <= $bound || $at < 0 || $at + 1 >= [llength $sizes]} {
            continue
        }
        set bigger [lindex $sizes [expr {$at + 1}]]
        puts [format "Clock slew: %s, the buffer of %s, at %.1f ps: %s to %s" [$inst getName] $port $slew \
                  [[$inst getMaster] getName] $bigger]
        $inst swapMaster [[ord::get_db] findMaster $bigger]
        incr changed
    }
    return $changed
}

# Drive sizes of tree drivers, smallest first, each in its own flavour
set tree_buffer_sizes {2 3 4 5 6f 8 10 12 16f 24}
set tree_gate_sizes {1 2 3 4 5}

# The next drive up of a tree buffer or clock gate in its own flavour, or "" if it has the largest
proc next_tree_drive {master} {
    if {[regexp {^BUFx([0-9]+f?)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        set sizes $::tree_buffer_sizes
        set prefix BUFx
    } elseif {[regexp {^ICGx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        set sizes $::tree_gate_sizes
        set prefix ICGx
    } else {
        return ""
    }
    set drive [string trimright $size f]
    foreach next $sizes {
        if {[string trimright $next f] > $drive} {
            return $prefix${next}_$flavour
        }
    }
    return ""
}

# A tree net's driver takes the next drive up; returns 1 if it did, 0 if it has the largest
proc upsize_tree_driver {inst net worst} {
    set master [[$inst getMaster] getName]
    set bigger [next_tree_drive $master]
    if {$bigger eq ""} {
        puts [format "Clock slew: %s at %.1f ps, its driver %s has the largest drive" [$net getName] $worst \
                  $master]
        return 0
    }
    set cell [[ord::get_db] findMaster $bigger]
    if {$cell eq "NULL"} {
        error "clock slew: no cell $bigger in the libraries"
    }
    $inst swapMaster $cell
    puts [format "Clock slew: %s at %.1f ps; %s %s to %s" [$net getName] $worst [$inst getName] $master $bigger]
    return 1
}

# Worst input slew of a net on the current parasitics (ps)
proc net_worst_input_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set worst [expr {max($worst, [iterm_slew $iterm])}]
        }
    }
    return $worst
}

# Every tree net whose worst input is over the bound on the current parasitics: its driver, a buffer or a
# clock gate, takes the next drive up. Returns the names of the cells resized.
proc upsize_slow_tree_drivers {roots bound} {
    set resized {}
    foreach net [all_tree_nets $roots] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set worst [net_worst_input_slew $net]
        if {$worst > $bound && [upsize_tree_driver [$driver getInst] $net $worst]} {
            lappend resized [[$driver getInst] getName]
        }
    }
    return $resized
}

# The clock ports' nets, where every tree starts
proc clock_root_nets {block} {
    set roots {}
    foreach port {clk_core clk_rf clk_gnss} {
        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "clock port $port has no net"
        }
        lappend roots [$bterm getNet]
    }
    return $roots
}

# Worst input slew over every tree net that a cell drives, and the net that has it; a clock port's own net
# has the slew of the driving cell that the constraints give the port
proc worst_tree_slew {roots} {
    set worst 0.0
    set where none
    foreach net [all_tree_nets $roots] {
        if {[$net getFirstOutput] eq "NULL"} {
            continue
        }
        set slew [net_worst_input_slew $net]
        if {$slew > $worst} {
            set worst $slew
            set where [$net getName]
        }
    }
    return [list $worst $where]
}
