../../../rtl/maloja_pkg.sv
../../../rtl/sync_2ff.sv
../../../rtl/reset_sync.sv
../../../rtl/clock_gate.sv
../../../rtl/clocks_resets.sv
../../../rtl/phase_accumulator.sv
../../../rtl/sine_table.sv
../../../rtl/complex_rotator.sv
../../../rtl/dl_read_schedule.sv
../../../rtl/dl_derotator.sv
../../../rtl/dl_output_stage.sv
../../../rtl/dl_adder_tree.sv
../../../rtl/dl_correlator.sv
../../../rtl/dl_peak_search.sv
../../../rtl/dl_multiplier.sv
../../../rtl/dl_residuals.sv
../../../rtl/dl_tracker.sv
../common/ICGx2_ASAP7_75t_R.v
