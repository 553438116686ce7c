# Maloja-PCE parasitics

set database $::env(VIEWS_ODB)
set spef $::env(VIEWS_DIR)/maloja_pce.spef
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

foreach input [list $database $rules] {
    if {![file exists $input]} {
        error "views_spef: no $input"
    }
}
puts "views_spef: reading $database"
read_db $database

# List the rules' corners
# The kit's rules hold a single process corner, so one extraction serves the SS, TT and FF views alike.
set input [open $rules]
set models 0
while {[gets $input line] >= 0} {
    if {[regexp {^DensityModel\s+\d+} $line]} {
        incr models
    }
}
close $input
puts "views_spef: $models extraction corner in [file tail $rules]"
if {$models != 1} {
    error "views_spef: expected one extraction corner in $rules, found $models"
}

# Report the via resistances in use
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
        puts "views_spef: [$layer getName] [$layer getResistance] ohm"
    }
}

# Extract and write
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef

if {![file exists $spef] || [file size $spef] == 0} {
    error "views_spef: $spef is empty"
}
puts "views_spef: wrote $spef ([file size $spef] bytes)"
