# Maloja-PCE functional mode

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

# clk_core
create_clock -name clk_core -period 904.225 [get_ports clk_core]
set_clock_uncertainty -setup 27.13 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_div2 and clk_div4
# Each unit gates clk_core with its own ICG, which the divider counter enables on every second or fourth edge.
# The divided clocks are generated on the gate outputs, so every 2:1 and 4:1 path is timed at its true edge relation.
# The baseband gate in u_clocks is one of the clk_div2 gates.
set div2_gates [get_pins {*.u_div2_gate*.u_cell/GCLK u_clocks.u_bb_clk_gate.u_cell/GCLK}]
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} $div2_gates
set_clock_uncertainty -setup 54.26 [get_clocks clk_div2]
set_clock_uncertainty -hold 8 [get_clocks clk_div2]

# Same for the clk_div4 gates, which open on every fourth clk_core edge.
set div4_gates [get_pins *.u_div4_gate*.u_cell/GCLK]
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} $div4_gates
set_clock_uncertainty -setup 108.51 [get_clocks clk_div4]
set_clock_uncertainty -hold 8 [get_clocks clk_div4]

# bb_clk
# The baseband gate drives the bb_clk port, and the bb_* and cfg_* ports are timed against the clock at that pin.
create_generated_clock -name bb_clk -source [get_pins u_clocks.u_bb_clk_gate.u_cell/GCLK] -master_clock clk_div2 -divide_by 1 [get_ports bb_clk]
set_clock_uncertainty -setup 54.26 [get_clocks bb_clk]
set_clock_uncertainty -hold 8 [get_clocks bb_clk]

# clk_rf
create_clock -name clk_rf -period 4069.01 [get_ports clk_rf]
set_clock_uncertainty -setup 122.08 [get_clocks clk_rf]
set_clock_uncertainty -hold 8 [get_clocks clk_rf]

# clk_gnss
create_clock -name clk_gnss -period 6109.48 [get_ports clk_gnss]
set_clock_uncertainty -setup 183.29 [get_clocks clk_gnss]
set_clock_uncertainty -hold 8 [get_clocks clk_gnss]

# Clock slew
# Sign-off holds every clock pin to 60 ps at TT. The same limit at every corner binds at SS, where the
# trees' edges run about a tenth slower (run 9), so that a tree built to it keeps that margin at TT.
set_max_transition 60 -clock_path [all_clocks]

# Propagated clocks
# The flow reads this file again once the clock tree is built, with ::clock_tree_built set.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
# test_mode is held low in functional operation, so the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# Baseband and configuration
set outside [at_mean_arrival bb_clk]
set baseband_inputs [get_ports -filter "direction == input" {bb_ul_* bb_dl_* cfg_*}]
set baseband_outputs [get_ports -filter "direction == output" {bb_ul_* bb_dl_* bb_slot cfg_*}]
set_input_delay {*}$outside -max 720 $baseband_inputs
set_input_delay {*}$outside -min 0 $baseband_inputs
set_output_delay {*}$outside -max 720 $baseband_outputs
set_output_delay {*}$outside -min 0 $baseband_outputs

# RF transceiver
set outside [at_mean_arrival clk_rf]
set rf_inputs [get_ports {rf_dl_data[*] rf_dl_valid}]
set rf_outputs [get_ports {rf_ul_data[*] rf_ul_valid}]
set_input_delay {*}$outside -max 1830 $rf_inputs
set_input_delay {*}$outside -min 0 $rf_inputs
set_output_delay {*}$outside -max 1830 $rf_outputs
set_output_delay {*}$outside -min 0 $rf_outputs

# GNSS fix link
set outside [at_mean_arrival clk_gnss]
set gnss_inputs [get_ports {gnss_data[*] gnss_last gnss_valid}]
set gnss_outputs [get_ports gnss_ready]
set_input_delay {*}$outside -max 3050 $gnss_inputs
set_input_delay {*}$outside -min 0 $gnss_inputs
set_output_delay {*}$outside -max 3050 $gnss_outputs
set_output_delay {*}$outside -min 0 $gnss_outputs

# Scan ports
# Chains 0 to 5 shift on the core group, chain 6 on clk_rf and chain 7 on clk_gnss.
# Each scan port is timed against its own chain's clock, and scan_en against clk_core.
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_rf clk_gnss}
foreach clock $scan_clocks chain {0 1 2 3 4 5 6 7} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 361.69 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# Resets
# rst_n, rf_rst_n and gnss_rst_n assert asynchronously and are released through a reset synchronizer in each domain.
# They keep a bound of one clk_div2 period instead of a port budget, and their hold check is dropped.
set reset_ports [get_ports {rst_n rf_rst_n gnss_rst_n}]
set_max_delay 1808.45 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings between clk_rf and the core group
# FIFO pointers cross in Gray code through two-flop synchronizers, and the advance bundle is held until its toggle has crossed.
# One clk_div2 period bounds the skew between pointer bits, so at most one bit changes while the far side samples.
set core_group [get_clocks {clk_core clk_div2 clk_div4 bb_clk}]
set_max_delay 1808.45 -ignore_clock_latency -from [get_clocks clk_rf] -to $core_group
set_max_delay 1808.45 -ignore_clock_latency -from $core_group -to [get_clocks clk_rf]
# The same crossings have no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_rf] -to $core_group
set_false_path -hold -from $core_group -to [get_clocks clk_rf]

# Crossings between clk_gnss and the core group
# The GNSS fix crosses to clk_div4 through a flop FIFO whose Gray pointers pass two-flop synchronizers.
# The bound is the same one clk_div2 period as for the RF side.
set_max_delay 1808.45 -ignore_clock_latency -from [get_clocks clk_gnss] -to $core_group
set_max_delay 1808.45 -ignore_clock_latency -from $core_group -to [get_clocks clk_gnss]
# The same crossings have no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_gnss] -to $core_group
set_false_path -hold -from $core_group -to [get_clocks clk_gnss]
