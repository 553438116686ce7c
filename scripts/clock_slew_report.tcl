# Clock tree slew against the SDC's clock-path limit

set report_tool clock_slew_report
set report_prefix SLEW
source [file join [file dirname [info script]] report_common.tcl]

set database [setting SLEW_DB]
set sdcs [setting SLEW_SDCS]
set report [setting SLEW_REPORT]
set corners [setting SLEW_CORNERS "SS FF"]
set threads [setting SLEW_THREADS 4]
set platform [setting FLOW_HOME]/platforms/asap7
foreach {name value} [list SLEW_DB $database SLEW_SDCS $sdcs SLEW_REPORT $report FLOW_HOME [setting FLOW_HOME]] {
    if {$value eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $database {*}$sdcs] {
    if {![file readable $file]} {
        fail "$file not found"
    }
}

# Run each corner and mode in a session of its own, then join the parts
set corner [setting SLEW_CORNER]
if {$corner eq ""} {
    set status 0
    set parts {}
    foreach corner $corners {
        foreach sdc $sdcs {
            set mode [file rootname [file tail $sdc]]
            set part $report.$corner.$mode
            file delete -force $part
            puts "clock_slew_report: corner $corner, mode $mode"
            set env(SLEW_CORNER) $corner
            set env(SLEW_MODE_SDC) $sdc
            if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] \
                            >@ stdout 2>@ stderr} message options]} {
                puts "clock_slew_report: $corner $mode ended with [lindex [dict get $options -errorcode] end]"
                set status 1
            }
            if {![file readable $part]} {
                fail "$corner $mode wrote no report"
            }
            set handle [open $part]
            lappend parts [read $handle]
            close $handle
            file delete $part
        }
    }
    set handle [open $report w]
    puts -nonewline $handle [join $parts "\n"]
    close $handle
    puts "clock_slew_report: report in $report"
    if {$status} {
        puts "clock_slew_report: FAIL"
        exit 1
    }
    puts "clock_slew_report: PASS"
    exit 0
}
set sdc [setting SLEW_MODE_SDC]
set mode [file rootname [file tail $sdc]]

# Read the corner's Liberty, with the macros' typical view at both corners
# The releases are the ones that the platform's own corner lists name.
set libraries {}
foreach vt {RVT LVT SLVT} {
    foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib \
                        SIMPLE_%_211120.lib.gz} {
        lappend libraries $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $family]
    }
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
puts "clock_slew_report: reading [llength $libraries] Liberty files for $corner"
foreach library $libraries {
    if {![file readable $library]} {
        fail "$library not found"
    }
    read_liberty $library
}
read_db $database

# Record every clock-path limit as the SDC sets it
rename set_max_transition sdc_set_max_transition
set clock_limit [dict create]
proc set_max_transition {args} {
    global clock_limit
    if {[lsearch -exact $args -clock_path] >= 0} {
        set values [lsearch -all -inline -not -glob $args -*]
        if {[llength $values] != 2} {
            fail "cannot read set_max_transition $args"
        }
        lassign $values limit objects
        foreach clock $objects {
            set name [get_name $clock]
            if {![dict exists $clock_limit $name] || $limit < [dict get $clock_limit $name]} {
                dict set clock_limit $name $limit
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

# Read the mode's constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {[dict size $clock_limit] == 0} {
    fail "$sdc sets no set_max_transition -clock_path"
}

# Load the corner's SPEF, estimate the wires of an unrouted stage, or extract them from the routed wires
set parasitics [load_parasitics $corner $platform]

# Stop the walk at registers and macros
set leaves [dict create]
foreach cell [all_registers -cells] {
    dict set leaves [get_full_name $cell] 1
}
foreach instance [[ord::get_db_block] getInsts] {
    if {[string match BLOCK* [[$instance getMaster] getType]]} {
        dict set leaves [$instance getName] 1
    }
}

# Map every generated clock to its source pins
set generated_at [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            dict lappend generated_at [get_full_name $source] [get_name $clock]
        }
    }
}

# Walk each tree from its port through buffers, inverters, gates and muxes
# The walk follows the netlist, not the timer's clock network, because OpenSTA stops a clock at a gate whose
# enable is held at 1 by case analysis, as in scan shift.
set tree_pins {}
set root_of [dict create]
set tree_clocks [dict create]
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set root [get_full_name $source]
        dict lappend tree_clocks $root [get_name $clock]
        set queue [list $source]
        set seen [dict create]
        while {[llength $queue] > 0} {
            set queue [lassign $queue driver]
            # OpenSTA finds no net of a port, so the port's net is taken from the database.
            if {$driver eq $source && [llength [get_ports -quiet $root]] > 0} {
                set net [get_nets -quiet [[[[ord::get_db_block] findBTerm $root] getNet] getName]]
            } else {
                set net [get_nets -quiet -of_objects $driver]
            }
            if {$net eq "" || $net eq "NULL" || [dict exists $seen [get_full_name $net]]} {
                continue
            }
            dict set seen [get_full_name $net] 1
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set load_name [get_full_name $load]
                lappend tree_pins $load
                dict set root_of $load_name $root
                set cell [get_cells -of_objects $load]
                if {[get_property $load is_register_clock] || [dict exists $leaves [get_full_name $cell]]} {
                    continue
                }
                foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                    set output_name [get_full_name $output]
                    lappend tree_pins $output
                    dict set root_of $output_name $root
                    if {[dict exists $generated_at $output_name]} {
                        dict lappend tree_clocks $root {*}[dict get $generated_at $output_name]
                    }
                    lappend queue $output
                }
            }
        }
    }
}
foreach source [dict keys $generated_at] {
    if {[llength [get_ports -quiet $source]] == 0 && ![dict exists $root_of $source]} {
        fail "generated clock at $source lies in no tree from a clock port"
    }
}
puts "clock_slew_report: [llength $tree_pins] clock tree pins"
if {[llength $tree_pins] == 0} {
    fail "no clock tree found"
}

# Take the tightest limit of the clocks that share a tree
set root_limit [dict create]
foreach root [dict keys $tree_clocks] {
    set limits {}
    foreach clock [lsort -unique [dict get $tree_clocks $root]] {
        if {[dict exists $clock_limit $clock]} {
            lappend limits [dict get $clock_limit $clock]
        }
    }
    if {[llength $limits] == 0} {
        fail "no clock-path limit for the clocks of $root ([dict get $tree_clocks $root])"
    }
    dict set root_limit $root [tcl::mathfunc::min {*}$limits]
}

# Compare every pin's slew with its tree's limit
set results {}
set over 0
set registers 0
foreach pin $tree_pins {
    set name [get_full_name $pin]
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        fail "no slew at $name"
    }
    set limit [dict get $root_limit [dict get $root_of $name]]
    if {[get_property $pin is_register_clock]} {
        incr registers
    }
    if {$slew > $limit} {
        incr over
    }
    lappend results [list $slew $limit $name]
}
if {$registers == 0} {
    fail "no register clock pin in the clock trees"
}

# Write this corner and mode
set results [lsort -real -decreasing -index 0 $results]
set lines {}
lappend lines "Corner $corner, mode $mode, parasitics $parasitics"
lappend lines [format "%-12s %-10s %12s %12s" Tree Limit Pins Over]
foreach root [lsort [dict keys $root_limit]] {
    set count 0
    set root_over 0
    foreach result $results {
        if {[dict get $root_of [lindex $result 2]] eq $root} {
            incr count
            if {[lindex $result 0] > [lindex $result 1]} {
                incr root_over
            }
        }
    }
    lappend lines [format "%-12s %-10s %12d %12d" $root "[dict get $root_limit $root] ps" $count $root_over]
}
# List every pin over the limit, up to 60, or else the ten highest
lappend lines "Highest slews (ps):"
foreach result [lrange $results 0 [expr {max(9, min($over, 60) - 1)}]] {
    lassign $result slew limit name
    lappend lines [format "  %8.1f  limit %6.1f  %s" $slew $limit $name]
}
if {$over == 0} {
    lappend lines "Corner $corner, mode $mode: [llength $results] pins, none over the limit."
} else {
    lappend lines "Corner $corner, mode $mode: MISS $over of [llength $results] pins over the limit."
}
set handle [open $report.$corner.$mode w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {$over > 0}]
