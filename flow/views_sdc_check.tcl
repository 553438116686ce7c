# Maloja-PCE written constraints, read back in a fresh session

source [file dirname [info script]]/settings.tcl
set mode $::env(VIEWS_MODE)
set database $::env(VIEWS_ODB)
set views $::env(VIEWS_DIR)
set spef $views/maloja_pce.spef
set sdc $views/maloja_pce_$mode.sdc
set slacks $views/work/slack_$mode.txt

foreach input [list $database $sdc $slacks] {
    if {![file exists $input]} {
        error "views_sdc_check: no $input"
    }
}

# Load the slow corner without the arrival procedures
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_db $database
if {[file exists $spef]} {
    read_spef $spef
}
puts "views_sdc_check: reading $sdc"
read_sdc $sdc

# Compare with the session that wrote it
set input [open $slacks]
lassign [read $input] setup_written hold_written
close $input
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "views_sdc_check: %s at SS, setup %.2f ps (%.2f when written), hold %.2f ps (%.2f)" \
    $mode $setup $setup_written $hold $hold_written]
if {abs($setup - $setup_written) > 0.01 || abs($hold - $hold_written) > 0.01} {
    file rename -force $sdc $sdc.bad
    error "views_sdc_check: $sdc times differently from constraints/$mode.sdc (kept as $sdc.bad)"
}
puts "views_sdc_check: $sdc reads back"
