# Maloja-PCE timing repair after global placement

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/5_1_gpl.odb slow

# Repair setup at the slow corner, swapping to SLVT only where a path needs it
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
write_timing_report $build/5_place_timing.rpt
check_setup -verbose >> $build/5_place_timing.rpt

# Count the SLVT share of the cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master]} {
        incr cells
        if {[string match *_SL $master]} {
            incr slvt
        }
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $build/5_place.odb
