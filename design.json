{
  "top": "privet_ulc",
  "files": [
    "rtl/buffer_bank.v",
    "rtl/cdc_fifo.v",
    "rtl/cfg_parser.v",
    "rtl/cfg_port.v",
    "rtl/cfg_regs.v",
    "rtl/clock_buffer.v",
    "rtl/clock_ctrl.v",
    "rtl/clock_delay.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux_glitch_free.v",
    "rtl/clock_mux_test.v",
    "rtl/cordic_rotate.v",
    "rtl/cpri_rx.v",
    "rtl/egress_fifo.v",
    "rtl/egress_port.v",
    "rtl/event_counter.v",
    "rtl/fft_lane.v",
    "rtl/lane_sched.v",
    "rtl/prb_compress.v",
    "rtl/precomp.v",
    "rtl/prefix_loop.v",
    "rtl/privet_ulc.v",
    "rtl/product_pair.v",
    "rtl/ready_queue.v",
    "rtl/reset_sync.v",
    "rtl/signed_multiply.v",
    "rtl/sram_2048x39.v",
    "rtl/sram_256x32.v",
    "rtl/sync_bit.v",
    "rtl/uplane_framer.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_clk",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "cpri_clk",
      "period_ns": 4.06901,
      "target_ns": 4.06901
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cpri_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "privet_ulc_tb",
    "files": [
      "tb/privet_ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 32,
    "plusargs": [
      "+test=workload",
      "+test=mode_a",
      "+test=loop",
      "+test=rate_switch",
      "+test=cpri_faults",
      "+test=reset_core",
      "+test=reset_cpri",
      "+test=poly_swap",
      "+test=twiddle",
      "+test=scan_mode",
      "+test=sweep_b",
      "+test=sweep_a"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/core.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/mode_b.sdc"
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
