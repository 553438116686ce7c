# Maloja-PCE scan insertion

source [file dirname [info script]]/settings.tcl
set build $::env(FLOW_BUILD)

read_db $build/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_mode [[$block findBTerm test_mode] getNet]

# Swap each plain flop for its scan twin under the same name
# Synchronizer first stages stay plain, so that no chain passes through a metastable flop.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx[0-9])(_ASAP7_75t_.*)$} [$master getName] -> base flavor]} {
        continue
    }
    if {[regexp $sync_first_stage [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster [dict get $scan_twins $base]$flavor]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "Swapped $swapped flops for scan flops, kept $kept synchronizer first stages"

# Place roughly, so that the chains can follow the cell locations
global_placement -skip_io -density $place_density

# Trace each scan flop's clock back to its port, through clock gates and buffers
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            ICG* {set net [[$inst findITerm CLK] getNet]}
            BUF* {set net [[$inst findITerm A] getNet]}
            default {return ""}
        }
    }
    return ""
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock ni $scan_chain_clocks} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
}

# Order each domain's flops along a serpentine of 5 um bands and cut it into its chains
set band [expr {5 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {clock flops} $domains {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
    set indices [lsearch -all $scan_chain_clocks $clock]
    set total [llength $ordered]
    set part 0
    foreach chain $indices {
        set first [expr {$part * $total / [llength $indices]}]
        incr part
        set last [expr {$part * $total / [llength $indices] - 1}]
        dict set chains $chain [lrange $ordered $first $last]
    }
}

# Remove a cell whose outputs no longer reach anything, then its drivers if they end up unused
proc remove_if_unused {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
                return
            }
        } else {
            lappend inputs $net
        }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
                remove_if_unused [$iterm getInst]
            }
        }
    }
}

# Stitch each chain from scan_in to scan_out
# SDFH has only QN, so the data inverts at every stage of a chain.
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set listing [open $build/4_scan_chains.txt w]
dict for {chain flops} [lsort -stride 2 -integer -index 0 $chains] {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[incr unnamed]"]
            $output connect $previous
        }
        puts $listing "$chain [$inst getName]"
    }

    # Replace the tie that held scan_out low by an AND of the last flop and test_mode, so that
    # scan_out stays low in functional operation, as in the RTL. test_mode is static, where
    # scan_en would add a timed path from scan_en to the chains' outputs in functional mode.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set old [$iterm getInst]
            $iterm disconnect
            remove_if_unused $old
        }
    }
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $port_net
    puts [format "Chain %d on %s: %d flops, %s to %s" $chain [lindex $scan_chain_clocks $chain] [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $listing
global_connect

write_db $build/4_scan.odb
