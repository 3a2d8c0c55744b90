{
  "top": "mltc_top",
  "files": [
    "rtl/common/mltc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_1p_512x64.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/reset_sync.sv",
    "rtl/beam/mltc_beam.sv",
    "rtl/beam/mltc_beam_correlator.sv",
    "rtl/beam/mltc_beam_delay_line.sv",
    "rtl/beam/mltc_beam_line_memory.sv",
    "rtl/beam/mltc_beam_phase_select.sv",
    "rtl/beam/mltc_beam_rotator.sv",
    "rtl/beam/mltc_beam_sequencer.sv",
    "rtl/beam/mltc_beam_vectoring.sv",
    "rtl/beam/mltc_beam_weight_capture.sv",
    "rtl/beam/mltc_beam_weighting.sv",
    "rtl/top/mltc_apb_slave.sv",
    "rtl/top/mltc_framer.sv",
    "rtl/top/mltc_join.sv",
    "rtl/top/mltc_lane_fifo.sv",
    "rtl/top/mltc_merger.sv",
    "rtl/top/mltc_output_stage.sv",
    "rtl/top/mltc_pipe_stage.sv",
    "rtl/top/mltc_register_port.sv",
    "rtl/top/mltc_status.sv",
    "rtl/top/mltc_top.sv",
    "rtl/top/mltc_weight_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mltc_top_tb",
    "files": [
      "tb/mltc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=skew",
      "+test=framing",
      "+test=start_slips",
      "+test=cut_firing",
      "+test=slip_reset",
      "+test=reverse",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=interval",
      "+test=output_status"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mltc_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "mltc_beam"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/mltc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_firing_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
