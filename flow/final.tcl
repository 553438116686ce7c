# Maloja-PCE fill and the final database, DEF and netlist

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/9_eco_open.odb

# Fill every empty site, then connect the new cells' supplies. Each threshold voltage has its own implant,
# so the filler beside a cell must be of its flavor: the two-site and the one-site filler of each.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
