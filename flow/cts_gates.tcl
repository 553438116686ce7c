# Maloja-PCE clock trees below the gates

source [file dirname [info script]]/route_settings.tcl
set build $::env(FLOW_BUILD)

# Clock wires run on M5 and above, whose resistance is well below the platform's average
open_stage $build/5_place.odb slow
set block [ord::get_db_block]

# Take the SRAM clock pins off their nets, so that the tree builder does not put the
# macros on a tree of their own ahead of the registers; they join the register tree after.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $sram_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    foreach pin $sram_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend sram_clocks [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
puts "Took [llength $sram_clocks] SRAM clock pins off the clock nets"

repair_clock_inverters
set_propagated_clock [all_clocks]

# The clock gates: the divided-clock gates of each unit, the baseband and port gates,
# and the correlator line gates, all on clk_core
set gates {}
set gated_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    lappend gates $inst
    lappend gated_nets [$net getName]
}
puts "Clock gates: [llength $gates]"

# First the tree below each gate
# Leaves follow the register trees' clusters: with the builder's own, one clk_div2 leaf of the FIFOs
# spanned 78 um and reached 71 ps of slew at TT on the routed wires (run 9)
clock_tree_synthesis -clk_nets [join $gated_nets " "] -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -sink_clustering_buffer $cts_cluster_buffer -distance_between_buffers $cts_buffer_distance \
    -buf_list $cts_buffers -root_buf $cts_root_buffer -dont_use_dummy_load

# Split the wide branches of the gated trees
set added [split_wide_branches $gated_nets $cts_branch_span $cts_cluster_buffer]
puts "Branch buffers added: $added"
set added [split_wide_leaves $gated_nets $cts_leaf_span $cts_leaf_group $cts_cluster_buffer]
puts "Leaf buffers added: $added"
global_connect
detailed_placement
check_placement -verbose

# Keep the SRAM clock pins' nets for the second part
set file [open $build/6_sram_clocks.tcl w]
puts $file "set sram_clocks [list $sram_clocks]"
close $file
write_db $build/6_cts_gates.odb
