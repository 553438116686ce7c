# Functional constraints with a clock slew limit that no tree meets

# Read the mode's own constraints, or the ones named by CASE_BASE_SDC.
set base_sdc constraints/func.sdc
if {[info exists ::env(CASE_BASE_SDC)]} {
    set base_sdc $::env(CASE_BASE_SDC)
}
source $base_sdc

# Tighten the clock-path slew limit to 5 ps, below any ASAP7 clock buffer's output slew.
set_max_transition 5 -clock_path [all_clocks]
