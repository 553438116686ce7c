# Maloja-PCE scan shift mode

# Times are in ps and capacitances in fF, the units of the ASAP7 Liberty.

# Shift clocks
# Every clock shifts at 100 MHz. The divided-clock gates pass every clk_core edge in test mode, so their
# registers shift on clk_core and no divided clock is defined.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_rf -period 10000 [get_ports clk_rf]
create_clock -name clk_gnss -period 10000 [get_ports clk_gnss]

# The baseband gate also passes every edge, so bb_clk follows clk_core at the port.
create_generated_clock -name bb_clk -source [get_ports clk_core] -master_clock clk_core -divide_by 1 [get_ports bb_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# test_mode opens every clock gate and scan_en selects the scan inputs of every scan flop while shifting.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Ports
# The tester drives and samples every port with 40% of the shift period outside the block.
set outside [at_mean_arrival bb_clk]
set baseband_inputs [get_ports -filter "direction == input" {bb_ul_* bb_dl_* cfg_*}]
set baseband_outputs [get_ports -filter "direction == output" {bb_ul_* bb_dl_* bb_slot cfg_*}]
set_input_delay {*}$outside -max 4000 $baseband_inputs
set_input_delay {*}$outside -min 0 $baseband_inputs
set_output_delay {*}$outside -max 4000 $baseband_outputs
set_output_delay {*}$outside -min 0 $baseband_outputs

set outside [at_mean_arrival clk_rf]
set rf_inputs [get_ports {rf_dl_data[*] rf_dl_valid}]
set rf_outputs [get_ports {rf_ul_data[*] rf_ul_valid}]
set_input_delay {*}$outside -max 4000 $rf_inputs
set_input_delay {*}$outside -min 0 $rf_inputs
set_output_delay {*}$outside -max 4000 $rf_outputs
set_output_delay {*}$outside -min 0 $rf_outputs

set outside [at_mean_arrival clk_gnss]
set gnss_inputs [get_ports {gnss_data[*] gnss_last gnss_valid}]
set gnss_outputs [get_ports gnss_ready]
set_input_delay {*}$outside -max 4000 $gnss_inputs
set_input_delay {*}$outside -min 0 $gnss_inputs
set_output_delay {*}$outside -max 4000 $gnss_outputs
set_output_delay {*}$outside -min 0 $gnss_outputs

# Scan chains 0 to 5 shift on clk_core, chain 6 on clk_rf and chain 7 on clk_gnss.
set scan_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_rf clk_gnss}
foreach clock $scan_clocks chain {0 1 2 3 4 5 6 7} {
    set outside [at_mean_arrival $clock]
    set_input_delay {*}$outside -max 4000 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 4000 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# The resets assert asynchronously and are released through a reset synchronizer in each domain.
# They keep a bound of one shift period instead of a port budget, and their hold check is dropped.
set reset_ports [get_ports {rst_n rf_rst_n gnss_rst_n}]
set_max_delay 10000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings
# clk_rf and clk_gnss stay asynchronous to clk_core in test. No chain crosses between them, and the functional
# crossings keep a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_rf] -to [get_clocks {clk_core bb_clk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core bb_clk}] -to [get_clocks clk_rf]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_gnss] -to [get_clocks {clk_core bb_clk}]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks {clk_core bb_clk}] -to [get_clocks clk_gnss]
# These crossings have no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_rf] -to [get_clocks {clk_core bb_clk}]
set_false_path -hold -from [get_clocks {clk_core bb_clk}] -to [get_clocks clk_rf]
set_false_path -hold -from [get_clocks clk_gnss] -to [get_clocks {clk_core bb_clk}]
set_false_path -hold -from [get_clocks {clk_core bb_clk}] -to [get_clocks clk_gnss]
