# Maloja-PCE detailed routing

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/7_grt.odb
read_corner slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
read_guides $build/7_grt.guide

detailed_route -output_drc $build/8_route_drc.rpt -output_maze $build/8_route_maze.log \
    -droute_end_iter $detail_route_iterations -verbose 1

write_db $build/8_route.odb
