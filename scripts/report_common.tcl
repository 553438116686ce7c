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
        puts "$::report_tool: estimating parasitics from $estimate, clock wires on [setting ${prefix}_WIRE_LAYER M5]"
        source $platform/setRC.tcl
        set_wire_rc -clock -layer [setting ${prefix}_WIRE_LAYER M5]
        estimate_parasitics -$estimate
        return "estimated from $estimate"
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
