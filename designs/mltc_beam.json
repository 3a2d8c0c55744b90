{
  "top": "mltc_beam",
  "files": [
    "rtl/common/mltc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/beam/mltc_beam.sv",
    "rtl/beam/mltc_beam_correlator.sv",
    "rtl/beam/mltc_beam_delay_line.sv",
    "rtl/beam/mltc_beam_line_memory.sv",
    "rtl/beam/mltc_beam_phase_select.sv",
    "rtl/beam/mltc_beam_rotator.sv",
    "rtl/beam/mltc_beam_sequencer.sv",
    "rtl/beam/mltc_beam_vectoring.sv",
    "rtl/beam/mltc_beam_weight_capture.sv",
    "rtl/beam/mltc_beam_weighting.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "mltc_beam_tb",
    "files": [
      "tb/mltc_beam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/beam"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bubbles",
      "+test=zero",
      "+test=extremes",
      "+test=reset_store",
      "+test=reset_compound",
      "+test=frames",
      "+test=store_cut",
      "+test=interval"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mltc_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/mltc_beam.sdc"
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
