# Maloja-PCE pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports_like {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $names]
}

proc macro_box {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set edges [lmap value [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] \
                                    [[$inst getBBox] xMax] [[$inst getBBox] yMax]] {expr {$value / double($dbu)}}]
        if {![llength $box]} {
            set box $edges
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
        }
    }
    if {![llength $box]} {
        error "no macro matches $pattern"
    }
    return $box
}

# Find the edges that bound the pin regions
lassign [macro_box [dict get $macro_rows uplink pattern]] - uplink_bottom - -
lassign [macro_box [dict get $macro_rows downlink pattern]] - - - downlink_top
lassign [macro_box [dict get $macro_rows ephemeris pattern]] ephemeris_west - - -
lassign $pll_keepout - - keepout_east keepout_north
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Reset and test at the south end of the west edge, just above the keep-out
set_io_pin_constraint -region left:[expr {$keepout_north + 1}]-[expr {$keepout_north + 11}] \
    -pin_names [ports_like {rst_n test_mode scan_en scan_in* scan_out*}]

# Baseband and configuration above them
set_io_pin_constraint -region left:[expr {$keepout_north + 12}]-[expr {$die_top - 1}] \
    -pin_names [ports_like {bb_* cfg_*}]

# RF between the two FIFO rows
set_io_pin_constraint -region right:[expr {$downlink_top + 1}]-[expr {$uplink_bottom - 1}] \
    -pin_names [ports_like {clk_rf rf_*}]

# GNSS just west of the ephemeris SRAMs
set_io_pin_constraint -region top:[expr {$ephemeris_west - 16}]-[expr {$ephemeris_west - 1}] \
    -pin_names [ports_like {clk_gnss gnss_*}]

# clk_core just east of the keep-out
set_io_pin_constraint -region bottom:[expr {$keepout_east + 1}]-[expr {$keepout_east + 3}] \
    -pin_names clk_core

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
    -exclude left:0-$keepout_north -exclude bottom:0-$keepout_east
