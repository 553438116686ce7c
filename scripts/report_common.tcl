# Clock report procedures

# OpenROAD passes no arguments to a script, so the inputs come from environment variables
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "$::report_tool: FAIL: $message"
    exit 2
}

# Load the corner's SPEF (PREFIX_SPEF_CORNER), estimate the wires of an unrouted stage (PREFIX_ESTIMATE), or
# extract them from the routed wires (PREFIX_RCX_RULES). Returns how the parasitics were found.
proc load_parasitics {corner platform} {
    set prefix $::report_prefix
    set spef [setting ${prefix}_SPEF_$corner]
    set estimate [setting ${prefix}_ESTIMATE]
    if {$estimate ne ""} {
        if {$estimate ni {placement global_routing}} {
            fail "${prefix}_ESTIMATE is '$estimate', not placement or global_routing"
        }
        # The clock wire model: a layer, or resistance and capacitance per um (kOhm and fF, as set_wire_rc
        # takes them); the global route's estimate reads the routed layers and needs the route's guides
        set model [setting ${prefix}_CLOCK_RC [setting ${prefix}_WIRE_LAYER M5]]
        source $platform/setRC.tcl
        if {[llength $model] == 1} {
            set_wire_rc -clock -layer $model
        } elseif {[llength $model] == 2 && [string is double -strict [lindex $model 0]] \
                      && [string is double -strict [lindex $model 1]]} {
            set_wire_rc -clock -resistance [lindex $model 0] -capacitance [lindex $model 1]
        } else {
            fail "clock wire model '$model' is neither a layer nor a resistance and a capacitance"
        }
        if {$estimate eq "global_routing"} {
            set guides [setting ${prefix}_GUIDES]
            if {$guides eq "" || ![file readable $guides]} {
                fail "the global route's estimate needs ${prefix}_GUIDES, a readable guide file ('$guides')"
            }
            read_guides $guides
        }
        puts "$::report_tool: estimating parasitics from $estimate, clock wires: $model"
        estimate_parasitics -$estimate
        return "estimated from $estimate, clock wires $model"
    }
    if {$spef ne ""} {
        if {![file readable $spef]} {
            fail "$spef not found"
        }
        puts "$::report_tool: reading $spef"
        read_spef $spef
        return "SPEF $spef"
    }
    set rules [setting ${prefix}_RCX_RULES $platform/rcx_patterns.rules]
    puts "$::report_tool: extracting parasitics with $rules"
    extract_parasitics -ext_model_file $rules
    return "extracted with [file tail $rules]"
}
