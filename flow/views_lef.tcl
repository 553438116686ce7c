# Maloja-PCE abstract LEF

source [file dirname [info script]]/settings.tcl
set database $::env(VIEWS_ODB)
set lef $::env(VIEWS_DIR)/maloja_pce.lef

if {![file exists $database]} {
    error "views_lef: no database $database"
}
puts "views_lef: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Open the keep-out for the abstract
# The floorplan obstructs every routing layer over the PLL keep-out so that the block's own router stays out.
# The chip top routes the PLL there, so these obstructions are deleted in this session and never written back.
set keepout [lmap value $pll_keepout {expr {round($value * $dbu)}}]
set opened 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout} {
        odb::dbObstruction_destroy $obstruction
        incr opened
    }
}
puts "views_lef: opened the keep-out on $opened routing layers"

# Write the abstract
write_abstract_lef $lef.raw

# Note the keep-out in the file
set input [open $lef.raw]
set text [read $input]
close $input
set note "# The PLL keep-out ([join $pll_keepout { }] um) holds no pin and no obstruction on any layer."
set text [string map [list "MACRO maloja_pce" "$note\nMACRO maloja_pce"] $text]
set output [open $lef w]
puts -nonewline $output $text
close $output
file delete $lef.raw

# Read back pins, supplies and obstructions
set size {}
set pin ""
set section ""
set layer ""
set pin_layers {}
set pin_sides {}
set supply_layers {}
set obstructions {}
set keepout_hits {}
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
lassign $pll_keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
foreach line [split $text \n] {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE { set size [list [lindex $words 1] [lindex $words 3]] }
        PIN { set pin [lindex $words 1]; set section pin }
        OBS { set section obs }
        END { if {$section eq "pin" && [lindex $words 1] eq $pin} { set section "" } }
        LAYER { set layer [string trimright [lindex $words 1] ";"] }
        RECT {
            lassign [lrange $words 1 4] x1 y1 x2 y2
            if {$section eq "obs"} {
                dict incr obstructions $layer
                if {$x1 < $keepout_x2 && $y1 < $keepout_y2 && $x2 > $keepout_x1 && $y2 > $keepout_y1} {
                    lappend keepout_hits "$layer $x1 $y1 $x2 $y2"
                }
            } elseif {$pin in {VDD VSS}} {
                dict set supply_layers $pin $layer 1
            } elseif {$section eq "pin"} {
                dict set pin_layers $pin $layer 1
                set side [expr {$x1 == 0 ? "west" : $x2 == $die_width ? "east" : $y1 == 0 ? "south" : $y2 == $die_height ? "north" : "inside"}]
                dict set pin_sides $pin $side
            }
        }
    }
}

# Report
puts "views_lef: SIZE [join $size { by }] um"
set by_layer {}
dict for {name layers} $pin_layers {
    foreach one [dict keys $layers] { dict incr by_layer $one }
}
puts "views_lef: [dict size $pin_layers] signal pins, by layer: $by_layer"
set by_side {}
dict for {name side} $pin_sides { dict incr by_side $side }
puts "views_lef: signal pins by edge: $by_side"
dict for {name layers} $supply_layers {
    puts "views_lef: supply pin $name on [dict keys $layers]"
}
puts "views_lef: obstruction rectangles by layer: $obstructions"

# Check against the database
set problems {}
if {$size ne [list [format %g $die_width] [format %g $die_height]]} {
    lappend problems "SIZE $size differs from the die $die_width x $die_height um"
}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        dict incr supplies [$bterm getSigType]
        if {![dict exists $supply_layers $name]} {
            lappend problems "supply $name has no pin"
        } elseif {[dict keys [dict get $supply_layers $name]] ne $supply_pin_layer} {
            lappend problems "supply $name is on [dict keys [dict get $supply_layers $name]], not $supply_pin_layer"
        }
    } elseif {![dict exists $pin_layers $name]} {
        lappend problems "port $name has no pin"
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type]} {
        lappend problems "no $type pin"
    }
}
if {[dict exists $by_side inside]} {
    lappend problems "[dict get $by_side inside] signal pins are not on an edge"
}
foreach one {M2 M3 M4 M5} {
    if {![dict exists $obstructions $one]} {
        lappend problems "no obstruction on $one"
    }
}
if {[llength $keepout_hits]} {
    lappend problems "[llength $keepout_hits] obstructions reach into the keep-out, first [lindex $keepout_hits 0]"
}
if {[llength $problems]} {
    file rename -force $lef $lef.bad
    error "views_lef: [join $problems {; }] (kept as $lef.bad)"
}
puts "views_lef: wrote $lef"
