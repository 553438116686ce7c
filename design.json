{
  "top": "maloja_pce",
  "files": [
    "rtl/maloja_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_ram.sv",
    "rtl/ephemeris_ram.sv",
    "rtl/clocks_resets.sv",
    "rtl/complex_rotator.sv",
    "rtl/config_port.sv",
    "rtl/config_registers.sv",
    "rtl/crc16.sv",
    "rtl/dl_adder_tree.sv",
    "rtl/dl_correlator.sv",
    "rtl/dl_derotator.sv",
    "rtl/dl_multiplier.sv",
    "rtl/dl_output_stage.sv",
    "rtl/dl_peak_search.sv",
    "rtl/dl_read_schedule.sv",
    "rtl/dl_residuals.sv",
    "rtl/dl_tracker.sv",
    "rtl/fifo_dl_read.sv",
    "rtl/fifo_dl_write.sv",
    "rtl/fifo_event_sync.sv",
    "rtl/fifo_pointer_sync.sv",
    "rtl/fifo_ul_carrier.sv",
    "rtl/fifo_ul_read.sv",
    "rtl/fifo_ul_write.sv",
    "rtl/gnss_fifo.sv",
    "rtl/gnss_fix_collector.sv",
    "rtl/orbit_engine.sv",
    "rtl/orbit_mac.sv",
    "rtl/orbit_propagator.sv",
    "rtl/phase_accumulator.sv",
    "rtl/sample_fifos.sv",
    "rtl/sine_table.sv",
    "rtl/slot_controller.sv",
    "rtl/ul_corrector.sv",
    "rtl/ul_farrow_filter.sv",
    "rtl/ul_farrow_history.sv",
    "rtl/ul_ingress.sv",
    "rtl/ul_packer.sv",
    "rtl/ul_phase_step.sv",
    "rtl/ul_word_latch.sv",
    "rtl/maloja_pce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.904225,
      "target_ns": 0.904225
    },
    {
      "port": "clk_rf",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "clk_gnss",
      "period_ns": 6.10948,
      "target_ns": 6.10948
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rf_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "gnss_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maloja_pce_tb",
    "files": [
      "tb/maloja_ref_pkg.sv",
      "tb/maloja_pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=divider +seed=1",
      "+test=slot +seed=1",
      "+test=fifo +seed=1",
      "+test=config +seed=1",
      "+test=orbit +seed=1",
      "+test=tracker +seed=1",
      "+test=loop_resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=loop_hold +seed=2",
      "+test=loop_modes +seed=4",
      "+test=loop_write +seed=6"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/maloja_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}