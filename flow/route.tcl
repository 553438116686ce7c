# Maloja-PCE detailed routing

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

set ::clock_tree_built 1
open_stage $build/7_grt.odb slow
read_guides $build/7_grt.guide

detailed_route -output_drc $build/8_route_drc.rpt -output_maze $build/8_route_maze.log \
    -droute_end_iter $detail_route_iterations -verbose 1

write_db $build/8_route.odb
