# Maloja-PCE floorplan

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

# Read the netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_verilog $build/1_synth.v
link_design maloja_pce
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area as it will be after the scan swap
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set name [$master getName]
    if {[regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} $name -> base flavor]
        && [dict exists $scan_twins $base] && ![regexp $sync_first_stage [$inst getName]]} {
        set master [[ord::get_db] findMaster [dict get $scan_twins $base]$flavor]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Cells after scan swap: %.1f um2, macros: %.1f um2" $cell_area $macro_area]

# Take the outline fixed at RTL freeze, and check the netlist's starting utilization on it
lassign $die_size die_width die_height
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
lassign $pll_keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_in_core [expr {($keepout_x2 - $core_margin) * ($keepout_y2 - $core_margin)}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%" $die_width $die_height \
    $core_width $core_height [expr {100 * $utilization}]]
lassign $utilization_band lowest highest
if {$utilization < $lowest || $utilization > $highest} {
    error [format "starting utilization %.1f%% is outside %.0f%% to %.0f%% on the fixed outline" \
        [expr {100 * $utilization}] [expr {100 * $lowest}] [expr {100 * $highest}]]
}

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Cut the rows back to the east edge of the PLL keep-out
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set keepout_box [list [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}] \
                      [expr {round($keepout_x2 * $dbu)}] [expr {round($keepout_y2 * $dbu)}]]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [lindex $keepout_box 3] || [$box xMin] >= [lindex $keepout_box 2]} {
        continue
    }
    set step [$row getSpacing]
    set start [expr {[$box xMin] + int(ceil(double([lindex $keepout_box 2] - [$box xMin]) / $step)) * $step}]
    set sites [expr {([$box xMax] - $start) / $step}]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $y $orient HORIZONTAL $sites $step
}

# Block the keep-out for cells and for wires on every routing layer
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        odb::dbObstruction_create $block $layer {*}$keepout_box
    }
}

# Find the SRAM rows by name
set core [$block getCoreArea]
set rows {}
dict for {row_name row} $macro_rows {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match [dict get $row pattern] [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {![llength $found]} {
        error "no macro matches [dict get $row pattern]"
    }
    dict set rows $row_name [lsort -dictionary $found]
}

# Move a macro's y origin by less than one track, so that the centres of its pins on the pin layer lie on
# that layer's tracks. Off-track SRAM pins left the detailed router without a path to some of them (run 8).
proc snap_to_pin_tracks {inst y direction} {
    global block macro_pin_layer
    set layer [[$block getDataBase] getTech]
    set layer [$layer findLayer $macro_pin_layer]
    set grid [$block findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set pin_y ""
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq $macro_pin_layer} {
                    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
                    break
                }
            }
            if {$pin_y ne ""} break
        }
        if {$pin_y ne ""} break
    }
    if {$pin_y eq ""} {
        error "[$inst getName] has no signal pin on $macro_pin_layer"
    }
    set off [expr {($y + $pin_y - $origin) % $step}]
    if {$off == 0} {
        return $y
    }
    return [expr {$direction eq "up" ? $y + $step - $off : $y - $off}]
}

# Place each row flush with the core edge (within one pin track), R0 with pins west, one pin channel apart
set channel [expr {round($macro_channel * $dbu)}]
set placed {}
dict for {row_name names} $rows {
    set corner [dict get $macro_rows $row_name corner]
    set widths [lmap name $names {[[$block findInst $name] getMaster] getWidth}]
    set row_width [expr {[tcl::mathop::+ {*}$widths] + $channel * ([llength $names] - 1)}]
    if {$corner eq "north_centre"} {
        set x [expr {([$core xMin] + [$core xMax]) / 2 - $row_width}]
    } else {
        set x [expr {[$core xMax] - $row_width}]
    }
    foreach name $names width $widths {
        set inst [$block findInst $name]
        set height [[$inst getMaster] getHeight]
        if {$corner eq "south_east"} {
            set y [snap_to_pin_tracks $inst [$core yMin] up]
        } else {
            set y [snap_to_pin_tracks $inst [expr {[$core yMax] - $height}] down]
        }
        $inst setOrient R0
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts [format "%-28s %s at %.3f %.3f" $name $row_name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        lappend placed $x $y $width $height
        set x [expr {$x + $width + $channel}]
    }
}

# Check that no two macros overlap
foreach {x1 y1 w1 h1} $placed {
    foreach {x2 y2 w2 h2} $placed {
        if {($x1 != $x2 || $y1 != $y2) && $x1 < $x2 + $w2 && $x2 < $x1 + $w1 && $y1 < $y2 + $h2 && $y2 < $y1 + $h1} {
            error "macros at [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] and [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] overlap"
        }
    }
}

# Place the pins by edge
source [file dirname [info script]]/pins.tcl

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Signals route on M2 to M7
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

report_design_area
write_db $build/2_floorplan.odb
