{
  "top": "write_formatter",
  "files": [
    "rtl/wf_pkg.sv",
    "rtl/elastic_fifo_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/forward_clock.sv",
    "rtl/elastic_fifo_write.sv",
    "rtl/elastic_fifo_read.sv",
    "rtl/track_registers.sv",
    "rtl/grid_accumulator.sv",
    "rtl/pattern_window.sv",
    "rtl/output_aligner.sv",
    "rtl/precompensation.sv",
    "rtl/reslot.sv",
    "rtl/write_pipeline.sv",
    "rtl/track_partition.sv",
    "rtl/clock_test_mux.sv",
    "rtl/clock_mux_glitchfree.sv",
    "rtl/clock_switch_watchdog.sv",
    "rtl/skid_buffer.sv",
    "rtl/return_fifo.sv",
    "rtl/host_registers.sv",
    "rtl/host_interface.sv",
    "rtl/partition_stage.sv",
    "rtl/sequencer.sv",
    "rtl/sequencer_stage.sv",
    "rtl/write_formatter.sv"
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
      "target_ns": 7.272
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
      "tb/wf_model.sv",
      "tb/wf_bench.sv",
      "tb/write_formatter_tb.sv"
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
      "+test=burst_switch +seed=1"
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
  "model": "tb/wf_model.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "FUNCTIONAL"
  ]
}
