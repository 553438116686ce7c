# Maloja-PCE procedures of the ECO stages on the routed database

source [file dirname [info script]]/route_settings.tcl

# Pins on which an earlier attempt's detailed routing found no access point (DRT-1231), one a line.
# The stage's make recipe writes the file from the attempt's log and routes again.
proc access_pins_file {} {
    return $::env(FLOW_BUILD)/eco_access_pins.txt
}

# Pins of each net, and the master and place of each cell
proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        set list {}
        foreach iterm [$net getITerms] {
            lappend list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set pins [$net getName] [lsort $list]
    }
    return $pins
}
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $places
}

# Legalize only the cells that are new or have a new master, with every other cell held where it is
# Cells that were not PLACED, and so not held by their status alone, moved too in run 10 (141 of them).
# New cells keep one site free on each side. In run 16 the hold stage's routing kept 31 M1 spacing violations,
# where it draws no wire, from its first pass through its second, and its third pass stopped on DRT-1231 at a
# pin that no change touched.
proc legalize_changed {block places_before} {
    set statuses {}
    dict for {name place} [cell_places $block] {
        set inst [$block findInst $name]
        if {[dict exists $places_before $name] && [lindex [dict get $places_before $name] 0] eq [lindex $place 0]} {
            dict set statuses $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        } elseif {![dict exists $places_before $name]} {
            # set_placement_padding -instances takes timer names, whose brackets read as a pattern
            dpl::set_padding_inst $inst 1 1
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
}

# Names of the signal nets of the given cells
proc cell_nets {insts} {
    set names {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set names [$net getName] 1
            }
        }
    }
    return [dict keys $names]
}

# Names of the nets on the pins that an earlier attempt's router found without an access point
# Run 10's routed database, read back and routed again with nothing changed, stopped with DRT-1231 on
# u_orbit.u_engine.trim_t[0][30]/SE; with only that pin's net unrouted, routing passed it.
proc access_pin_nets {block} {
    set names {}
    if {![file exists [access_pins_file]]} {
        return $names
    }
    set channel [open [access_pins_file]]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        set cut [string last / $line]
        set inst [$block findInst [string range $line 0 [expr {$cut - 1}]]]
        if {$inst eq "NULL"} {
            error "access pin $line: no such cell"
        }
        set iterm [$inst findITerm [string range $line [expr {$cut + 1}] end]]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "access pin $line: no such connected pin"
        }
        lappend names [[$iterm getNet] getName]
    }
    close $channel
    return $names
}

# Signal nets on cell pins that the last pin access left without an access point
proc pinless_nets {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![llength [$iterm getPrefAccessPoints]]} {
                dict set names [$net getName] 1
            }
        }
    }
    return [dict keys $names]
}

# Take the wires off the named nets and off the nets of the access pins, and route them again.
# The router's pin access on a routed database leaves some pins that carry wires without an access point, and
# stops on them (DRT-1231) wherever it tears up their nets: SE, SI and D pins of flip-flops that no change
# touched, in runs 10, 13, 16 and 17, and one more on each attempt that added the last one's. Such a pin passes
# once its net has no wires. So pin access runs here first, and every net on a pin that it leaves without an
# access point is routed again too. Returns 1 if detailed routing ran to its end, 0 if it stopped.
proc route_again {block names drc_report} {
    set names [lsort -unique [concat $names [access_pin_nets $block]]]
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    pin_access
    set pinless 0
    foreach name [pinless_nets $block] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            lappend names $name
            incr pinless
        }
    }
    puts "ECO: $pinless nets with wires on pins without access point"
    puts "ECO: [llength $names] nets to route again"
    global_route -end_incremental
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::detail_route_iterations -verbose 1} message]} {
        puts "ECO: detailed routing stopped ($message)"
        return 0
    }
    return 1
}

# Data slew limit of the libraries' pins (ps), which sign-off holds at every corner. The hold stage buffers
# loads over eco_slew_fraction of it at FF, where the same wires read up to 6% slower than at SS (run 12: 318
# and 331 ps), and at SS, where a weak driver reads slower than at FF: in run 16 an INVx1 drove 330 ps into
# an output port's buffer at SS and stayed under the bound at FF.
set eco_slew_limit 320.0
set eco_slew_fraction 0.9
set eco_slew_span 10.0
# Buffer sizes by drive strength, and the load that each unit of drive takes (fF): a fixed BUFx4 on 34
# scan_en loads took 135 ps at SS (run 13)
set eco_slew_buffers {2 BUFx2_ASAP7_75t_L 4 BUFx4_ASAP7_75t_L 6 BUFx6f_ASAP7_75t_L 8 BUFx8_ASAP7_75t_L 12 BUFx12_ASAP7_75t_L}
set eco_slew_load_per_drive 3.0
set eco_wire_capacitance 0.2

# Slow wires list, written at SS by the skew trim's session and read by the delay-buffer step at FF
proc slow_wires_file {} {
    return $::env(FLOW_BUILD)/eco_slow_wires.txt
}

# Load pins of each signal net whose wire, as extracted, brings a load's slew above a fraction of the data
# slew limit, at the corner loaded: a dict from net name to pin names. Clock nets are the tree's and are left
# alone; nets shorter than min_span_um are not read.
proc slow_wire_loads {block limit_ps fraction min_span_um} {
    set units [$block getDbUnitsPerMicron]
    # The pins' slew property is in the libraries' unit, ps
    set bound [expr {$limit_ps * $fraction}]
    set slow_nets {}
    foreach net [get_nets *] {
        set db_net [sta::sta_to_db_net $net]
        if {[$db_net getSigType] ne "SIGNAL" || [llength [$db_net getITerms]] < 2} {
            continue
        }
        set box [$db_net getTermBBox]
        if {[$box dx] + [$box dy] < $min_span_um * $units} {
            continue
        }
        set loads [get_pins -of_objects $net -filter "direction==input"]
        if {![llength $loads] || [llength [get_property [lindex $loads 0] clocks]]} {
            continue
        }
        set slow {}
        foreach pin $loads {
            if {[get_property $pin slew_max] > $bound} {
                lappend slow [get_full_name $pin]
            }
        }
        if {[llength $slow]} {
            dict set slow_nets [get_full_name $net] $slow
        }
    }
    return $slow_nets
}

# Write the slow wires of the corner loaded, a net and its slow loads a line
proc write_slow_wires {block limit_ps fraction min_span_um} {
    set slow_nets [slow_wire_loads $block $limit_ps $fraction $min_span_um]
    set channel [open [slow_wires_file] w]
    dict for {net pins} $slow_nets {
        puts $channel [list $net {*}$pins]
    }
    close $channel
    puts "ECO: [dict size $slow_nets] slow wires listed in [slow_wires_file]"
}

# Buffer the slow loads of each slow wire, at the corner loaded and as listed in the slow wires file. Repair's
# slew step judges a net by the estimate it made at placement: in run 12 a BUFx10 from placement repair
# (net16187) drove 49 loads 20 to 35 um away over 3.9 kOhm of routed wire, and read 318 ps at SS and 331 ps at
# FF at its far loads (limit 320 ps) while the ECO's slew repair passed it. Each such net gets one buffer at
# the middle of its slow loads, which then hang on it, so that the long wire carries one input in place of
# theirs. A net with one load gets its buffer at the driver instead, so that the buffer drives the long wire.
# The buffer is the smallest whose drive takes the loads' pins and the wire across them. Returns the number
# of buffers.
proc buffer_slow_wires {block limit_ps fraction min_span_um} {
    set units [$block getDbUnitsPerMicron]
    if {![file readable [slow_wires_file]]} {
        error "slow wires file [slow_wires_file] not found"
    }
    set slow_nets [slow_wire_loads $block $limit_ps $fraction $min_span_um]
    set channel [open [slow_wires_file]]
    foreach line [split [read $channel] \n] {
        if {$line eq ""} {
            continue
        }
        set pins [lrange $line 1 end]
        if {[dict exists $slow_nets [lindex $line 0]]} {
            set pins [lsort -unique [concat $pins [dict get $slow_nets [lindex $line 0]]]]
        }
        dict set slow_nets [lindex $line 0] $pins
    }
    close $channel
    # Nets and pins are found by walking the nets, since a flattened name's brackets read as a pattern
    set count 0
    foreach net [get_nets *] {
        set name [get_full_name $net]
        if {![dict exists $slow_nets $name]} {
            continue
        }
        set pin_names [dict get $slow_nets $name]
        dict unset slow_nets $name
        set slow {}
        foreach pin [get_pins -of_objects $net -filter "direction==input"] {
            if {[get_full_name $pin] in $pin_names} {
                lappend slow $pin
            }
        }
        if {[llength $slow] != [llength $pin_names]} {
            error "slow wire $name: [llength $pin_names] pins listed, [llength $slow] found"
        }
        set xs {}
        set ys {}
        foreach pin $slow {
            set inst_box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
            lappend xs [expr {0.5 * ([$inst_box xMin] + [$inst_box xMax]) / $units}]
            lappend ys [expr {0.5 * ([$inst_box yMin] + [$inst_box yMax]) / $units}]
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set loads [get_pins -of_objects $net -filter "direction==input"]
        set drivers [get_pins -of_objects $net -filter "direction==output"]
        if {[llength $loads] == 1 && [llength $drivers] == 1} {
            set driver_box [[[sta::sta_to_db_pin [lindex $drivers 0]] getInst] getBBox]
            lappend xs [expr {0.5 * ([$driver_box xMin] + [$driver_box xMax]) / $units}]
            lappend ys [expr {0.5 * ([$driver_box yMin] + [$driver_box yMax]) / $units}]
            set x [lindex $xs end]
            set y [lindex $ys end]
        }
        set load [slow_load $slow $xs $ys]
        set buffer_cell [lindex $::eco_slew_buffers end]
        foreach {drive cell} $::eco_slew_buffers {
            if {$drive * $::eco_slew_load_per_drive >= $load} {
                set buffer_cell $cell
                break
            }
        }
        puts [format "ECO: %s: %d slow loads, %.1f fF, %s at (%.1f, %.1f) um" $name [llength $slow] $load \
                  $buffer_cell $x $y]
        # Without -buffer_name the command crashes while naming the buffer
        insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $slow -location [list $x $y] \
            -buffer_name eco_slew_buffer -net_name eco_slew_net
        incr count
    }
    if {[dict size $slow_nets]} {
        error "slow wires not found: [dict keys $slow_nets]"
    }
    return $count
}

# Pin capacitance of the loads (fF) and the wire across them, half the perimeter of their box
proc slow_load {pins xs ys} {
    set load 0.0
    foreach pin $pins {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        set load [expr {$load + [get_property [lindex [get_lib_pins */$cell/[get_property $pin lib_pin_name]] 0] capacitance]}]
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
                    - [tcl::mathfunc::min {*}$ys]}]
    return [expr {$load + $::eco_wire_capacitance * $span}]
}
