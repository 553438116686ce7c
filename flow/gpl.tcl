# Maloja-PCE global placement

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/4_scan.odb slow

# Place the pins again, now that the cells have rough locations
source [file dirname [info script]]/pins.tcl

# Give every tie load its own tie cell and every port its own buffer
repair_tie_fanout [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
buffer_ports -inputs -outputs

# Place for timing at the slow corner
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_driven_overflow -density $place_density

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement

check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_tns
report_wns
report_design_area
write_db $build/5_1_gpl.odb
