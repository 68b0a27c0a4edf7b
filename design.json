{
  "top": "oahu_sfd",
  "files": [
    "rtl/oahu_sfd.sv",
    "rtl/sfd_accumulator.sv",
    "rtl/sfd_ahb_slave.sv",
    "rtl/sfd_clock_gate.sv",
    "rtl/sfd_corr_tree.sv",
    "rtl/sfd_correlator.sv",
    "rtl/sfd_csa_reduce.sv",
    "rtl/sfd_delay_buffer.sv",
    "rtl/sfd_detector.sv",
    "rtl/sfd_first_path.sv",
    "rtl/sfd_frame_ctrl.sv",
    "rtl/sfd_host_bridge.sv",
    "rtl/sfd_input.sv",
    "rtl/sfd_lane_rotate.sv",
    "rtl/sfd_regs.sv",
    "rtl/sfd_sram_256x32.sv",
    "rtl/sfd_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_sample",
      "period_ns": 12.019,
      "target_ns": 12.019
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_sample_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "oahu_sfd_tb",
    "files": [
      "tb/oahu_sfd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=decisions",
      "+test=false_start",
      "+test=overrun",
      "+test=mismatch_gap",
      "+test=timeout_read",
      "+test=resets +seed=3 +verilator+rand+reset+2",
      "+test=configuration",
      "+test=hold",
      "+test=reset_crossing",
      "+test=long_preamble"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/oahu_sfd_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/oahu_sfd/config.mk",
    "sdc": [
      "constraints/oahu_sfd.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
