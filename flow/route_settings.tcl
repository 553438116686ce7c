# Maloja-PCE settings of the stages after placement

source [file dirname [info script]]/settings.tcl

# Clock trees
# The SRAMs have a typical view only, so the same Liberty serves both corners.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
# Register clusters of up to 24 sinks within 40 um, each driven by a BUFx12: five levels below the root
# for clk_core where clusters of 10 (the builder's choice) gave seven, and 461 buffers instead of 1,355
set cts_cluster_size 24
set cts_cluster_diameter 40
set cts_cluster_buffer BUFx12_ASAP7_75t_L
set sram_clock_pins {clk wclk rclk}
# Hold margin at FF beyond the SDC's 8 ps uncertainty: 15 ps took 11,185 hold buffers after the tree,
# most of them on scan connections; 5 ps covers the change from placed to extracted wires
set hold_margin 5.0

# Global routing: share of each layer's tracks held back from the router
set layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}

# Detailed routing
set detail_route_iterations 64

# Scan-enable distribution tree: leaf clusters of 32 pins, branches of 8, on BUFx12
set fanout_port scan_en
set fanout_leaf 32
set fanout_branch 8
set fanout_buffer BUFx12_ASAP7_75t_L
