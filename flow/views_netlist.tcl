# Maloja-PCE netlists

set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)

if {![file exists $database]} {
    error "views_netlist: no database $database"
}
puts "views_netlist: reading $database"
read_db $database
set block [ord::get_db_block]

# Find the physical-only masters
# Fillers and taps have supply pins only. Tie cells drive logic and stay in both netlists.
set counts {}
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}
set physical {}
set physical_count 0
dict for {name count} $counts {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $name] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical $name
        incr physical_count $count
    }
}
puts "views_netlist: [dict size $counts] masters, $physical_count physical-only instances of [lsort $physical]"

# Write the timing and simulation netlist
write_verilog -remove_cells $physical $views/maloja_pce.v

# Write the LVS netlist with every cell and the supplies
write_verilog -include_pwr_gnd $views/maloja_pce_lvs.v

# Count the instances in each file
set total [llength [$block getInsts]]
foreach {file expected} [list maloja_pce.v [expr {$total - $physical_count}] maloja_pce_lvs.v $total] {
    set found 0
    set input [open $views/$file]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s+[A-Za-z]\w*\s+\S+\s+\(} $line]} {
            incr found
        }
    }
    close $input
    puts "views_netlist: $file has $found instances, $expected expected"
    if {$found != $expected} {
        file rename -force $views/$file $views/$file.bad
        error "views_netlist: $file has $found instances instead of $expected (kept as $file.bad)"
    }
}
