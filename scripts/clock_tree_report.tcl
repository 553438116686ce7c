# Clock insertion and skew

set report_tool clock_tree_report
set report_prefix CLOCK
source [file join [file dirname [info script]] report_common.tcl]

set database [setting CLOCK_DB]
set sdc [setting CLOCK_SDC]
set report [setting CLOCK_REPORT]
set corners [setting CLOCK_CORNERS "SS FF"]
set threads [setting CLOCK_THREADS 4]
set platform [setting FLOW_HOME]/platforms/asap7
foreach {name value} [list CLOCK_DB $database CLOCK_SDC $sdc CLOCK_REPORT $report FLOW_HOME [setting FLOW_HOME]] {
    if {$value eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $database $sdc] {
    if {![file readable $file]} {
        fail "$file not found"
    }
}

# Set the limits (ps)
set skew_limit 80.0
array set insertion_limit {clk_core 350.0 clk_div2 420.0 clk_div4 420.0}
set domains {clk_core clk_div2 clk_div4 clk_rf clk_gnss}
set exchanges {{clk_core clk_div2} {clk_div2 clk_core} {clk_core clk_div4} {clk_div4 clk_core}}

# Run each corner in a session of its own, then join the parts
set corner [setting CLOCK_CORNER]
if {$corner eq ""} {
    set status 0
    set parts {}
    foreach corner $corners {
        file delete -force $report.$corner
        puts "clock_tree_report: corner $corner"
        set env(CLOCK_CORNER) $corner
        if {[catch {exec openroad -no_init -no_splash -threads $threads -exit [info script] >@ stdout 2>@ stderr} \
                 message options]} {
            set code [lindex [dict get $options -errorcode] end]
            puts "clock_tree_report: corner $corner ended with $code"
            set status 1
        }
        if {![file readable $report.$corner]} {
            fail "corner $corner wrote no report"
        }
        set handle [open $report.$corner]
        lappend parts [read $handle]
        close $handle
        file delete $report.$corner
    }
    set handle [open $report w]
    puts -nonewline $handle [join $parts "\n"]
    close $handle
    puts "clock_tree_report: report in $report"
    if {$status} {
        puts "clock_tree_report: FAIL"
        exit 1
    }
    puts "clock_tree_report: PASS"
    exit 0
}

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
puts "clock_tree_report: reading [llength $libraries] Liberty files for $corner"
foreach library $libraries {
    if {![file readable $library]} {
        fail "$library not found"
    }
    read_liberty $library
}

# Read the design and time it with propagated clocks
read_db $database
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Check that every placed cell has a timing view
set block [ord::get_db_block]
foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[string match {FILLER*} [$master getName]] || [string match {TAPCELL*} [$master getName]] \
            || [string match {DECAP*} [$master getName]]} {
        continue
    }
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        fail "no Liberty for [$master getName]"
    }
}

# Load the corner's SPEF, estimate the wires of an unrouted stage, or extract them from the routed wires
set parasitics [load_parasitics $corner $platform]

# Collect the clock arrival at every register and macro clock pin
set macros {}
foreach instance [$block getInsts] {
    if {[string match BLOCK* [[$instance getMaster] getType]]} {
        lappend macros [get_cells [$instance getName]]
    }
}
set clock_pins [all_registers -clock_pins]
foreach macro $macros {
    foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        }
    }
}
array set arrival {}
array set clocks_of {}
array set members {}
set unclocked {}
foreach pin $clock_pins {
    set name [get_full_name $pin]
    set clocks {}
    foreach clock [get_property $pin clocks] {
        lappend clocks [get_name $clock]
    }
    set value [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || ![string is double -strict $value]} {
        lappend unclocked $name
        continue
    }
    set arrival($name) $value
    set clocks_of($name) $clocks
    foreach clock $clocks {
        lappend members($clock) $name
    }
}
puts "clock_tree_report: [array size arrival] clock pins with an arrival, [llength $unclocked] without"
if {[llength $unclocked] > 0} {
    fail "[llength $unclocked] register clock pins have no clock, first [lindex $unclocked 0]"
}

# Summarize each domain
set lines {}
set misses {}
lappend lines "Corner $corner, parasitics $parasitics"
lappend lines "Late rising arrivals in ps, from the clock's source port, with the SDC's derates."
lappend lines "The pins are register clock pins and the clock pins of [llength $macros] macros."
lappend lines ""
lappend lines [format "%-10s %7s %9s %9s %9s %9s %9s" Clock Pins Minimum Mean Maximum Skew Limit]
foreach domain $domains {
    if {![info exists members($domain)]} {
        fail "no register on $domain"
    }
    set values {}
    foreach name $members($domain) {
        lappend values $arrival($name)
    }
    set values [lsort -real $values]
    set minimum [lindex $values 0]
    set maximum [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$maximum - $minimum}]
    set limit [expr {[info exists insertion_limit($domain)] ? $insertion_limit($domain) : "-"}]
    lappend lines [format "%-10s %7d %9.1f %9.1f %9.1f %9.1f %9s" $domain [llength $values] $minimum $mean \
                       $maximum $skew $limit]
    if {$skew > $skew_limit} {
        lappend misses [format "%s skew %.1f ps over %.0f ps" $domain $skew $skew_limit]
    }
    if {$limit ne "-" && $maximum > $limit} {
        lappend misses [format "%s insertion %.1f ps over %.0f ps" $domain $maximum $limit]
    }
}

# Find the registers that launch into each endpoint, through combinational cells only
set starts_of_instance {}
foreach pin [all_registers -cells] {
    dict set starts_of_instance [get_full_name $pin] 1
}
foreach macro $macros {
    dict set starts_of_instance [get_full_name $macro] 1
}
array set net_starts {}
interp recursionlimit {} 100000

proc fanin_starts {pin} {
    global net_starts starts_of_instance
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
        return {}
    }
    set key [get_full_name $net]
    if {[info exists net_starts($key)]} {
        return $net_starts($key)
    }
    set net_starts($key) {}
    set found {}
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set cell_name [get_full_name $cell]
        if {[dict exists $starts_of_instance $cell_name]} {
            dict set found $cell_name 1
            continue
        }
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            foreach start [fanin_starts $input] {
                dict set found $start 1
            }
        }
    }
    set net_starts($key) [dict keys $found]
    return $net_starts($key)
}

# Compare clock arrivals at every launching and capturing pair between clk_core and the divided clocks
set worst_pairs {}
lappend lines ""
lappend lines [format "%-22s %9s %9s %12s %12s" Exchange Endpoints Pairs "Worst (ps)" "Limit (ps)"]
foreach exchange $exchanges {
    lassign $exchange launch capture
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
                   -group_path_count 10000000 -endpoint_path_count 1]
    set pairs 0
    set worst 0.0
    set endpoints 0
    set gate_endpoints 0
    foreach path $paths {
        set endpoint [get_full_name [get_property $path endpoint]]
        # A clock gate's enable is a clock-tree element, not a register that exchanges data: it is
        # counted apart, and its own setup and hold are the gating checks of the timing sign-off.
        if {[string match ICG* [get_property [get_cells -of_objects [get_property $path endpoint]] ref_name]]} {
            incr gate_endpoints
            continue
        }
        set capture_pin [get_property $path endpoint_clock_pin]
        if {$capture_pin eq "" || ![info exists arrival([get_full_name $capture_pin])]} {
            fail "no clock arrival at the register of endpoint $endpoint"
        }
        incr endpoints
        set capture_arrival $arrival([get_full_name $capture_pin])
        set endpoint_pairs 0
        foreach start [fanin_starts [get_property $path endpoint]] {
            foreach launch_pin [get_pins -of_objects [get_cells $start] -filter "direction == input"] {
                set launch_name [get_full_name $launch_pin]
                if {![info exists arrival($launch_name)] || [lsearch -exact $clocks_of($launch_name) $launch] < 0} {
                    continue
                }
                set difference [expr {$capture_arrival - $arrival($launch_name)}]
                incr pairs
                incr endpoint_pairs
                if {abs($difference) > abs($worst)} {
                    set worst $difference
                }
                lappend worst_pairs [list $difference $launch_name [get_full_name $capture_pin] "$launch to $capture"]
            }
        }

        # A path launched only by an input port has no register pair.
        if {$endpoint_pairs == 0 && [llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] == 0} {
            fail "no $launch register found in the fan-in of $endpoint"
        }
    }
    if {$endpoints == 0 || $pairs == 0} {
        fail "no register pair from $launch to $capture"
    }
    lappend lines [format "%-22s %9d %9d %12.1f %12.0f" "$launch to $capture" $endpoints $pairs $worst $skew_limit]
    if {$gate_endpoints} {
        lappend lines [format "%-22s %9d clock-gate enables, not registers, not counted" "" $gate_endpoints]
    }
    if {abs($worst) > $skew_limit} {
        lappend misses [format "%s to %s skew %.1f ps over %.0f ps" $launch $capture $worst $skew_limit]
    }
}

# List the worst pairs
set worst_pairs [lsort -real -decreasing -index 0 [lmap pair $worst_pairs {
    lreplace $pair 0 0 [expr {abs([lindex $pair 0])}] [lindex $pair 0]
}]]
lappend lines ""
lappend lines "Worst pairs (capture minus launch arrival, ps):"
foreach pair [lrange $worst_pairs 0 9] {
    lassign $pair magnitude difference launch_name capture_name exchange
    lappend lines [format "  %8.1f  %-20s %s -> %s" $difference $exchange $launch_name $capture_name]
}

# Judge the figures
lappend lines ""
if {[llength $misses] == 0} {
    lappend lines "Corner $corner: every figure within its limit."
} else {
    foreach miss $misses {
        lappend lines "Corner $corner: MISS $miss"
    }
}
set handle [open $report.$corner w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
exit [expr {[llength $misses] > 0}]
