# Maloja-PCE timing model of one corner

source [file dirname [info script]]/settings.tcl
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set spef $views/maloja_pce.spef
set model $views/maloja_pce_$corner.lib
set constraints $views/work/func_$corner.sdc

if {![file exists $database]} {
    error "views_liberty: no database $database"
}

# Copy the functional constraints without the input driver
# With set_driving_cell every arc of the model would carry the BUFx4's own delay, about 25 ps.
set input [open constraints/func.sdc]
set lines [split [read $input] \n]
close $input
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
file mkdir [file dirname $constraints]
set output [open $constraints w]
puts -nonewline $output [join $kept \n]
close $output
puts "views_liberty: $constraints without [expr {[llength $lines] - [llength $kept]}] set_driving_cell line"

# Load this corner alone
# With several corners in one session the fast model would get the slow clock-to-output times.
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs $corner] $sram_libs] {
    read_liberty $lib
}
puts "views_liberty: reading $database at $corner"
read_db $database
if {[file exists $spef]} {
    puts "views_liberty: reading $spef"
    read_spef $spef
} else {
    puts "views_liberty: no $spef, wires are not annotated"
}
set ::clock_tree_built 1
read_sdc $constraints
# The crossings' bounds name clocks with no common period, which every path search reports again.
suppress_message STA 1010

# Drop the clock uncertainty
# The chip top applies its own uncertainty to every interface, so the model carries none.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

report_worst_slack -max
report_worst_slack -min

# Write the model
write_timing_model -library_name maloja_pce_$corner -cell_name maloja_pce $model.raw

# Read the port delays of the baseband ports from the constraints as they stand
write_sdc -no_timestamp $views/work/resolved_$corner.sdc
set input [open $views/work/resolved_$corner.sdc]
set external {}
while {[gets $input line] >= 0} {
    if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{bb_clk\}\] -(min|max) .*\[get_ports \{(\S+)\}\]$} $line \
            -> - delay side port]} {
        dict set external $port $side $delay
    }
}
close $input
set period [get_property [get_clocks bb_clk] period]
puts "views_liberty: [dict size $external] ports timed against bb_clk, period $period"

# Time the baseband ports against bb_clk at its pin
# The model writer relates nothing to bb_clk, since that clock is generated on an output port. Each arc is
# therefore derived from the port's slack: an input must arrive period - delay - slack before the next bb_clk
# edge at the pin and stay hold_delay - hold_slack after it, and an output is valid period - delay - slack
# after the edge. With no uncertainty and the SDC's 0 minimum delays these are the block's own figures.
proc worst_slack {side args} {
    set ends [find_timing_paths -sort_by_slack -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $ends]} {
        return ""
    }
    return [get_property [lindex $ends 0] slack]
}
set arcs {}
dict for {port delays} $external {
    set direction [get_property [get_ports $port] direction]
    foreach transition {rise fall} {
        if {$direction eq "input"} {
            set setup [worst_slack max -${transition}_from [get_ports $port]]
            set hold [worst_slack min -${transition}_from [get_ports $port]]
            if {$setup eq "" || $hold eq ""} {
                error "views_liberty: $port reaches no register"
            }
            dict set arcs $port setup_rising $transition [expr {$period - [dict get $delays max] - $setup}]
            dict set arcs $port hold_rising $transition [expr {[dict get $delays min] - $hold}]
        } else {
            set setup [worst_slack max -${transition}_to [get_ports $port]]
            if {$setup eq ""} {
                error "views_liberty: $port is driven by no register"
            }
            dict set arcs $port rising_edge $transition [expr {$period - [dict get $delays max] - $setup}]
            dict set arcs $port slew $transition [get_property [sta::get_port_pin_error port [get_ports $port]] slew_max_$transition]
        }
    }
}

# Rewrite the model
# Each baseband pin gets its arcs against bb_clk. bb_clk itself becomes clk_core through the gate (the writer
# relates it to itself) and is declared a generated clock of clk_core that rises on every second edge.
set note "Timing at $corner from [file tail $database]. Paths through the SRAM macros rest on their typical-only\
Liberty view and are estimates. bb_* and cfg_* are timed against bb_clk at its pin."
set input [open $model.raw]
set lines [split [read $input] \n]
close $input
set text {}
set pin ""
set arc ""
set table ""
set timing 0
set forward {}
foreach line $lines {
    if {[regexp {^  comment\s+: "";} $line]} {
        lappend text "  comment : \"$note\";"
        continue
    }
    if {[regexp {^  cell \("?maloja_pce"?\) \{} $line]} {
        lappend text $line "    generated_clock (bb_clk) {" "      clock_pin : \"bb_clk\";" \
            "      master_pin : \"clk_core\";" "      edges (\"1 2 5\");" "    }"
        continue
    }
    if {[regexp {^    pin\("(.*)"\) \{} $line -> pin]} {
        lappend text $line
        continue
    }
    if {[regexp {^    area : (\S+)\s*$} $line -> area]} {
        lappend text "    area : $area;"
        continue
    }
    if {$pin eq "bb_clk"} {
        if {[regexp {^      timing\(\) \{} $line]} {
            set timing 1
            continue
        }
        if {$timing} {
            if {[regexp {^      \}$} $line]} {
                set timing 0
            } elseif {[regexp {timing_type : (\S+);} $line -> arc]} {
            } elseif {[regexp {^        (cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
                dict set forward $arc $table [list $line]
            } elseif {$table ne ""} {
                dict set forward $arc $table [concat [dict get $forward $arc $table] [list $line]]
                if {[regexp {^        \}$} $line]} {
                    set table ""
                }
            }
            continue
        }
    }
    if {$pin ne "" && [regexp {^    \}$} $line]} {
        if {$pin eq "bb_clk"} {
            lappend text "      timing() {" "        related_pin : \"clk_core\";" "        timing_sense : positive_unate;" \
                "        timing_type : combinational;"
            foreach {source table} {rising_edge cell_rise rising_edge rise_transition falling_edge cell_fall falling_edge fall_transition} {
                lappend text {*}[dict get $forward $source $table]
            }
            lappend text "      }"
        } elseif {[dict exists $arcs $pin]} {
            foreach type {setup_rising hold_rising rising_edge} {
                if {![dict exists $arcs $pin $type]} {
                    continue
                }
                lappend text "      timing() {" "        related_pin : \"bb_clk\";" "        timing_type : $type;"
                foreach transition {rise fall} {
                    set value [format %.5f [dict get $arcs $pin $type $transition]]
                    if {$type eq "rising_edge"} {
                        set slew [format %.5f [dict get $arcs $pin slew $transition]]
                        lappend text "        cell_$transition\(scalar) {" "          values(\"$value\");" "        }" \
                            "        ${transition}_transition(scalar) {" "          values(\"$slew\");" "        }"
                    } else {
                        lappend text "        ${transition}_constraint(scalar) {" "          values(\"$value\");" "        }"
                    }
                }
                lappend text "      }"
            }
        }
        set pin ""
    }
    lappend text $line
}
set output [open $model w]
puts -nonewline $output [join $text \n]
close $output
file delete $model.raw

# Check the pins and their clocks
set pin ""
set related {}
foreach line $text {
    if {[regexp {^    pin\("(.*)"\) \{} $line -> pin]} {
        dict set related $pin {}
    } elseif {$pin ne "" && [regexp {related_pin : "(\S+)";} $line -> clock]} {
        dict set related $pin [lsort -unique [concat [dict get $related $pin] $clock]]
    }
}
set problems {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $related $name]} {
        lappend problems "no pin $name"
    } elseif {[string match bb_* $name] || [string match cfg_* $name]} {
        if {$name eq "bb_clk"} {
            set expected clk_core
        } else {
            set expected bb_clk
        }
        if {[dict get $related $name] ne $expected} {
            lappend problems "$name is related to {[dict get $related $name]}, not $expected"
        }
    }
}
set counts {}
dict for {name clocks} $related {
    foreach clock $clocks {
        dict incr counts $clock
    }
}
puts "views_liberty: [dict size $related] pins, pins with arcs by related clock: $counts"
foreach port {bb_ul_tdata[0] bb_dl_tdata[0] cfg_valid cfg_ready} {
    puts "views_liberty: $port against bb_clk: [dict get $arcs $port]"
}

if {[llength $problems]} {
    file rename -force $model $model.bad
    error "views_liberty: [join [lrange $problems 0 9] {; }] (kept as $model.bad)"
}
puts "views_liberty: wrote $model"
