# Clock tree nets: slew, load and wire, estimated or extracted

set report_tool clock_wires
set report_prefix WIRES
source [file join [file dirname [info script]] report_common.tcl]

set database [setting WIRES_DB]
set sdc [setting WIRES_SDC]
set out [setting WIRES_OUT]
set platform [setting FLOW_HOME]/platforms/asap7
foreach {name value} [list WIRES_DB $database WIRES_SDC $sdc WIRES_OUT $out FLOW_HOME [setting FLOW_HOME]] {
    if {$value eq ""} {
        fail "$name is not set"
    }
}

# Read the slow corner, the design and the functional constraints with the trees built
foreach vt {RVT LVT SLVT} {
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib \
                        SIMPLE_%_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_SS_nldm] $family]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Estimated wires (WIRES_ESTIMATE placement or global_routing, with WIRES_CLOCK_RC a layer or resistance and
# capacitance per um, and WIRES_GUIDES for the global route), a SPEF (WIRES_SPEF_SS) or an extraction
set parasitics [load_parasitics SS $platform]

# Walk each tree from its port through buffers and clock gates, and sort its nets into kinds
# root: the port's net and the net of the buffer that it drives; gate: a net that drives a clock gate;
# leaf: a net that drives a register or a macro; level: a net that drives buffers only.
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
proc is_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}
set rows {}
foreach port {clk_core clk_rf clk_gnss} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set queue [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net depth
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set buffers 0
        set gates 0
        set sinks 0
        set worst 0.0
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$inst getBBox]
            lappend xs [$box xMin]
            lappend ys [$box yMin]
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                fail "no slew at [get_full_name $pin]"
            }
            set worst [expr {max($worst, $slew)}]
            if {[is_buffer $inst]} {
                incr buffers
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr gates
                lappend queue [list [[$inst findITerm GCLK] getNet] [expr {$depth + 1}]]
            } else {
                incr sinks
            }
        }
        set driver [$net getFirstOutput]
        set master [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
        set span [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0 : 0.0}]
        if {$depth <= 1} {
            set kind root
        } elseif {$gates} {
            set kind gate
        } elseif {$sinks} {
            set kind leaf
        } else {
            set kind level
        }
        lappend rows [format "%s,%s,%s,%s,%d,%d,%d,%.1f,%.2f" $port [$net getName] $kind $master \
                          $buffers $gates $sinks $span $worst]
    }
}
if {![llength $rows]} {
    fail "no clock tree net found"
}

# Write one row a net
set handle [open $out w]
puts $handle "# parasitics: $parasitics"
puts $handle "tree,net,kind,driver,buffers,gates,sinks,span_um,worst_slew_ps"
puts $handle [join $rows "\n"]
close $handle
puts "clock_wires: [llength $rows] tree nets, $parasitics, in $out"
