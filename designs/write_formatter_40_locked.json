{
  "top": "write_formatter",
  "files": [
    "build/deep_fifo/src/rtl/wf_pkg.sv",
    "build/deep_fifo/src/rtl/elastic_fifo_pkg.sv",
    "build/deep_fifo/src/rtl/sync_2ff.sv",
    "build/deep_fifo/src/rtl/reset_sync.sv",
    "build/deep_fifo/src/rtl/clock_gate.sv",
    "build/deep_fifo/src/rtl/sram_2p_512x32.sv",
    "build/deep_fifo/src/rtl/forward_clock.sv",
    "build/deep_fifo/src/rtl/elastic_fifo_write.sv",
    "build/deep_fifo/src/rtl/elastic_fifo_read.sv",
    "build/deep_fifo/src/rtl/track_registers.sv",
    "build/deep_fifo/src/rtl/grid_accumulator.sv",
    "build/deep_fifo/src/rtl/pattern_window.sv",
    "build/deep_fifo/src/rtl/output_aligner.sv",
    "build/deep_fifo/src/rtl/precompensation.sv",
    "build/deep_fifo/src/rtl/reslot.sv",
    "build/deep_fifo/src/rtl/write_pipeline.sv",
    "build/deep_fifo/src/rtl/track_partition.sv",
    "build/deep_fifo/src/rtl/clock_test_mux.sv",
    "build/deep_fifo/src/rtl/clock_mux_glitchfree.sv",
    "build/deep_fifo/src/rtl/clock_switch_watchdog.sv",
    "build/deep_fifo/src/rtl/skid_buffer.sv",
    "build/deep_fifo/src/rtl/return_fifo.sv",
    "build/deep_fifo/src/rtl/underflow_flags.sv",
    "build/deep_fifo/src/rtl/host_registers.sv",
    "build/deep_fifo/src/rtl/host_interface.sv",
    "build/deep_fifo/src/rtl/partition_stage.sv",
    "build/deep_fifo/src/rtl/sequencer.sv",
    "build/deep_fifo/src/rtl/sequencer_stage.sv",
    "build/deep_fifo/src/rtl/write_formatter.sv"
  ],
  "clocks": [
    {
      "port": "host_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "wclk_a",
      "period_ns": 7.272,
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
      "build/low_power/src/tb/wf_model.sv",
      "build/low_power/src/tb/wf_bench.sv",
      "build/low_power/src/tb/write_formatter_tb.sv"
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
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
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
  "model": "build/low_power/src/tb/wf_model.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
