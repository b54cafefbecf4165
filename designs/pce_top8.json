{
  "top": "pce_top",
  "files": [
    "rtl/common/pce_pkg.sv",
    "rtl/common/pce_clock_gate.sv",
    "rtl/common/pce_sync_cell.sv",
    "rtl/common/pce_reset_sync.sv",
    "rtl/beam/pce_bank_mux.sv",
    "rtl/beam/pce_beam_gate.sv",
    "rtl/beam/pce_beam_queue.sv",
    "rtl/beam/pce_beam_readback.sv",
    "rtl/beam/pce_beam_regs.sv",
    "rtl/beam/pce_block_ctrl.sv",
    "rtl/beam/pce_cmul.sv",
    "rtl/beam/pce_fft_address.sv",
    "rtl/beam/pce_fft_engine.sv",
    "rtl/beam/pce_input_fifo.sv",
    "rtl/beam/pce_loader.sv",
    "rtl/beam/pce_memories.sv",
    "rtl/beam/pce_output_mux.sv",
    "rtl/beam/pce_reciprocal.sv",
    "rtl/beam/pce_router.sv",
    "rtl/beam/pce_splice_queue.sv",
    "rtl/beam/pce_splice_scale.sv",
    "rtl/beam/pce_splicer.sv",
    "rtl/beam/pce_beam.sv",
    "rtl/top/pce_egress_buffer.sv",
    "rtl/top/pce_egress_port.sv",
    "rtl/top/pce_egress_stage.sv",
    "rtl/top/pce_global_regs.sv",
    "rtl/top/pce_ingress.sv",
    "rtl/top/pce_parser.sv",
    "rtl/top/pce_rec_pass.sv",
    "rtl/top/pce_request_queue.sv",
    "rtl/top/pce_sequencer.sv",
    "rtl/top/pce_skid_buffer.sv",
    "rtl/top/pce_spine_tap.sv",
    "rtl/top/pce_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "clk_rec",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rec_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pce_tb",
    "files": [
      "tb/pce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.stim",
      "tests/cases/*.expect"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spectra +ready=70 +seed=2",
      "+test=egress_stall +ready=85 +seed=3",
      "+test=core_reset +ready=60 +seed=4",
      "+test=stop_reload +ready=80 +seed=5",
      "+test=config +ready=40 +seed=6",
      "+test=rec_pass +seed=7",
      "+test=resets +ready=60 +seed=8",
      "+test=resets +ready=25 +seed=9",
      "+test=resets +seed=10",
      "+test=short +ready=30 +seed=11",
      "+test=limits +seed=12"
    ],
    "defines": [
      "PCE_BEAMS=8"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/pce_model.py",
  "macros": [
    "fakeram7_256x32",
    "pce_beam"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pce_top.tcl",
    "sdc": [
      "constraints/pce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "PCE_BEAMS=8"
  ]
}