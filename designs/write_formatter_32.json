{
  "top": "write_formatter",
  "files": [
    "build/eco32/src/rtl/wf_pkg.sv",
    "build/eco32/src/rtl/elastic_fifo_pkg.sv",
    "build/eco32/src/rtl/sync_2ff.sv",
    "build/eco32/src/rtl/reset_sync.sv",
    "build/eco32/src/rtl/clock_gate.sv",
    "build/eco32/src/rtl/sram_2p_256x32.sv",
    "build/eco32/src/rtl/forward_clock.sv",
    "build/eco32/src/rtl/elastic_fifo_write.sv",
    "build/eco32/src/rtl/elastic_fifo_read.sv",
    "build/eco32/src/rtl/track_registers.sv",
    "build/eco32/src/rtl/grid_accumulator.sv",
    "build/eco32/src/rtl/pattern_window.sv",
    "build/eco32/src/rtl/output_aligner.sv",
    "build/eco32/src/rtl/precompensation.sv",
    "build/eco32/src/rtl/reslot.sv",
    "build/eco32/src/rtl/write_pipeline.sv",
    "build/eco32/src/rtl/track_partition.sv",
    "build/eco32/src/rtl/clock_test_mux.sv",
    "build/eco32/src/rtl/clock_mux_glitchfree.sv",
    "build/eco32/src/rtl/clock_switch_watchdog.sv",
    "build/eco32/src/rtl/skid_buffer.sv",
    "build/eco32/src/rtl/return_fifo.sv",
    "build/eco32/src/rtl/underflow_flags.sv",
    "build/eco32/src/rtl/host_registers.sv",
    "build/eco32/src/rtl/host_interface.sv",
    "build/eco32/src/rtl/partition_stage.sv",
    "build/eco32/src/rtl/sequencer.sv",
    "build/eco32/src/rtl/sequencer_stage.sv",
    "build/eco32/src/rtl/write_formatter.sv"
  ],
  "clocks": [
    {
      "port": "host_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "wclk_a",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "wclk_b",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "host_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "wclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "write_formatter_tb",
    "files": [
      "build/eco32/src/tb/wf_model.sv",
      "build/eco32/src/tb/wf_bench.sv",
      "build/eco32/src/tb/write_formatter_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=band_switch +seed=1",
      "+test=ramp +seed=1",
      "+test=precompensation +seed=1",
      "+test=run_control +seed=1",
      "+test=configuration +seed=1",
      "+test=resets +seed=1",
      "+test=reset_sweep +seed=1",
      "+test=clock_failure +seed=1",
      "+test=burst_switch +seed=1",
      "+test=underflow_tracks +seed=1",
      "+test=underflow_resets +seed=1"
    ],
    "timescale": "1ns/1ps",
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "track_partition"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/write_formatter/band_a.sdc",
      "constraints/write_formatter/band_b.sdc",
      "constraints/write_formatter/scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bit_cell_rate",
    "claimed": null
  },
  "inc": [],
  "spec": "doc/plan.rst",
  "model": "build/eco32/src/tb/wf_model.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
