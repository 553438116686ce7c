# Maloja-PCE fill and the final database, DEF and netlist

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/9_eco.odb

# Fill every empty site, then connect the new cells' supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
