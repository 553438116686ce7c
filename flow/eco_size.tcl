# Maloja-PCE setup ECO by cell sizing only, on a routed and extracted database
#
# The ECO reads the routed wires' parasitics from SPEF, and a net that repair creates has none until it is
# routed: repair then times it with wire-load models. In run 11 the first ECO's slew buffers left -9.8 ps at SS
# behind them, and a second setup ECO that cloned a scan_en buffer estimated +0.7 ps and read -16.7 ps once
# routed. Resizing and threshold-voltage swaps keep every net and its extracted wires, so this step repairs
# setup with those moves alone, and leaves slew and capacitance to the first ECO. It is the setup step of
# flow/eco.tcl with buffering and cloning turned off.

rename repair_timing repair_timing_every_move
proc repair_timing {args} {
    repair_timing_every_move {*}$args -skip_buffering -skip_gate_cloning
}
rename repair_design repair_design_unused
proc repair_design {args} {
    puts "ECO: slew and capacitance are left to the first ECO"
}
# The first ECO's step that buffers the far loads of slow extracted wires (buffer_slow_wires) stays out too
rename insert_buffer insert_buffer_unused
proc insert_buffer {args} {
    puts "ECO: no buffer in the sizing ECO; slow wires are left to the first ECO"
}
source [file dirname [info script]]/eco.tcl
