# Functional constraints with clk_div2 held back

# Read the mode's own constraints, or the ones named by CASE_BASE_SDC.
set base_sdc constraints/func.sdc
if {[info exists ::env(CASE_BASE_SDC)]} {
    set base_sdc $::env(CASE_BASE_SDC)
}
source $base_sdc

# Delay clk_div2 by 500 ps at its gates, past the insertion and skew limits.
set_clock_latency -source 500 [get_clocks clk_div2]
