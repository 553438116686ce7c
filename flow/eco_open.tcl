# Maloja-PCE ECO: route the nets without wires

source [file dirname [info script]]/eco_settings.tcl
set build $::env(FLOW_BUILD)
set in $build/$::env(ECO_IN)
set out $build/$::env(ECO_OUT)

read_db $in
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Signal nets with two or more connections and no wires
proc unrouted_nets {block} {
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
            lappend names [$net getName]
        }
    }
    return $names
}

# Find the nets without wires: the router passes a net that has no route guides by without a message
set open [unrouted_nets $block]
puts "ECO: [llength $open] signal nets without wires"
if {![llength $open]} {
    file copy -force $in $out
    exit
}
foreach name $open {
    puts "ECO: unrouted $name"
}
# Each net is made anew once the incremental global route has started, as repair's new nets are, and its pins
# move to it: reconnecting a pin of the old net gave it no route guides (run 11)
global_route -start_incremental
set nets {}
foreach name $open {
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
        error "$name without wires has a port, which this step does not make anew"
    }
    set iterms [$net getITerms]
    set sig [$net getSigType]
    odb::dbNet_destroy $net
    set net [odb::dbNet_create $block $name]
    $net setSigType $sig
    foreach iterm $iterms {
        $iterm connect $net
    }
    lappend nets $name
}
if {![route_again $block $nets $build/[file rootname $::env(ECO_OUT)]_drc.rpt]} {
    error "detailed routing stopped"
}
set left [unrouted_nets $block]
if {[llength $left]} {
    error "[llength $left] signal nets still without wires: [lrange $left 0 9]"
}
write_db $out
