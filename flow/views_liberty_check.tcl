# Maloja-PCE timing model, read back in a fresh session

set corner $::env(VIEWS_CORNER)
set model $::env(VIEWS_DIR)/maloja_pce_$corner.lib

if {![file exists $model] || [file size $model] == 0} {
    error "views_liberty_check: no $model"
}

# The baseband arcs start at the bb_clk output, which the reader reports once for each arc.
suppress_message STA 1212
puts "views_liberty_check: reading $model"
read_liberty $model
set cell [sta::find_liberty_cell maloja_pce]
if {$cell eq "NULL" || $cell eq ""} {
    error "views_liberty_check: $model has no cell maloja_pce"
}

# List the arcs by pin
set arcs {}
foreach set [$cell timing_arc_sets] {
    set from [expr {[$set from] eq "NULL" ? "-" : [[$set from] name]}]
    dict lappend arcs [[$set to] name] [list $from [$set role]]
}
set roles {}
dict for {pin list} $arcs {
    foreach arc $list {
        dict incr roles "[lindex $arc 0] [lindex $arc 1]"
    }
}
set summary {}
foreach key [lsort [dict keys $roles]] {
    lappend summary "$key [dict get $roles $key]"
}
puts "views_liberty_check: [llength [$cell timing_arc_sets]] arc sets: [join $summary {, }]"

# Check the baseband pins against bb_clk and bb_clk against clk_core
set problems {}
set bits {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
            lappend bits [$members next]
        }
        $members finish
    } else {
        lappend bits $port
    }
}
$iterator finish
set ports [llength $bits]
foreach port $bits {
    set name [$port name]
    if {![string match bb_* $name] && ![string match cfg_* $name]} {
        continue
    }
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    if {$name eq "bb_clk"} {
        set expected [list [list clk_core combinational]]
    } elseif {[sta::liberty_port_direction $port] eq "input"} {
        set expected [list [list bb_clk setup] [list bb_clk hold]]
    } else {
        set expected [list [list bb_clk "Reg Clk to Q"]]
    }
    if {[lsort $found] ne [lsort $expected]} {
        lappend problems "$name has {$found} instead of {$expected}"
    }
}
puts "views_liberty_check: $ports pins"

# Check the note on the SRAM estimates
set input [open $model]
set head [read $input 2000]
close $input
if {![regexp {comment : "[^"]*typical-only[^"]*estimates} $head]} {
    lappend problems "the library comment does not mark the SRAM paths as estimates"
}

if {[llength $problems]} {
    file rename -force $model $model.bad
    error "views_liberty_check: [join [lrange $problems 0 9] {; }] (kept as $model.bad)"
}
puts "views_liberty_check: $model reads back, every bb_* and cfg_* pin is timed against bb_clk"
