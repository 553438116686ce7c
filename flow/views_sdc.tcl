# Maloja-PCE constraints of one mode, resolved on the final database

source [file dirname [info script]]/settings.tcl
set mode $::env(VIEWS_MODE)
set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set spef $views/maloja_pce.spef
set sdc $views/maloja_pce_$mode.sdc
set slacks $views/work/slack_$mode.txt

foreach input [list $database constraints/$mode.sdc] {
    if {![file exists $input]} {
        error "views_sdc: no $input"
    }
}

# Load the slow corner with the extracted wires
# The port delays count from the register nearest the mean clock arrival, chosen here at SS.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
puts "views_sdc: reading $database"
read_db $database
if {[file exists $spef]} {
    puts "views_sdc: reading $spef"
    read_spef $spef
} else {
    puts "views_sdc: no $spef, wires are not annotated"
}

# Read the mode with the trees built
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views_sdc: %s at SS, worst setup slack %.2f ps, hold %.2f ps" $mode $setup $hold]
foreach port {clk_core clk_rf clk_gnss} {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    puts [format "views_sdc: %s slew at the pin %.1f ps rising, %.1f ps falling" $port \
        [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
}
file mkdir [file dirname $slacks]
set output [open $slacks w]
puts $output "$setup $hold"
close $output

# Write every value as it stands
write_sdc -no_timestamp $sdc.raw
set input [open $sdc.raw]
set text [read $input]
close $input
file delete $sdc.raw
set output [open $sdc w]
puts $output "# Maloja-PCE $mode mode, resolved from constraints/$mode.sdc on [file tail $database] at SS by flow/views_sdc.tcl"
puts $output "# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty."
puts -nonewline $output $text
close $output

# Check that it stands alone and keeps bb_clk at the pin
set problems {}
set port_delays 0
set referenced 0
foreach line [split $text \n] {
    if {[regexp {^\s*(source|include)\s} $line]} {
        lappend problems "it sources another file: $line"
    }
    if {[regexp {at_mean_arrival|mean_clock_arrival|clock_tree_built} $line]} {
        lappend problems "it calls the arrival procedures: $line"
    }
    if {[regexp {^set_(input|output)_delay .*\[get_ports \{(\S+)\}\]$} $line -> - port]} {
        incr port_delays
        if {[string match *-reference_pin* $line]} {
            incr referenced
        }
        if {[string match bb_* $port] || [string match cfg_* $port]} {
            if {![string match {*-clock \[get_clocks \{bb_clk\}\]*} $line] || [string match *-reference_pin* $line]} {
                lappend problems "$port is not timed against bb_clk at its pin: $line"
            }
        }
    }
}
if {![regexp {create_generated_clock -name bb_clk [^\n]*\[get_ports \{bb_clk\}\]} $text]} {
    lappend problems "bb_clk is not generated on its port"
}
puts "views_sdc: $port_delays port delays, $referenced of them from a register's clock pin"
if {!$port_delays} {
    lappend problems "no port delay"
}
if {[llength $problems]} {
    file rename -force $sdc $sdc.bad
    error "views_sdc: [join [lrange $problems 0 9] {; }] (kept as $sdc.bad)"
}
puts "views_sdc: wrote $sdc"
