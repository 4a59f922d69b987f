{
  "top": "ofb_top",
  "files": [
    "build/spare/metal/patched/rtl/common/ofb_sync.sv",
    "build/spare/metal/patched/rtl/common/ofb_reset_sync.sv",
    "build/spare/metal/patched/rtl/common/ofb_clock_gate.sv",
    "build/spare/metal/patched/rtl/common/ofb_sram_256x128.sv",
    "build/spare/metal/patched/rtl/common/ofb_sram_256x32.sv",
    "build/spare/metal/patched/rtl/common/ofb_secded_enc.sv",
    "build/spare/metal/patched/rtl/common/ofb_secded_dec.sv",
    "build/spare/metal/patched/rtl/slice/ofb_ingress.sv",
    "build/spare/metal/patched/rtl/slice/ofb_oh_gen.sv",
    "build/spare/metal/patched/rtl/slice/ofb_frame_buffer.sv",
    "build/spare/metal/patched/rtl/slice/ofb_slice.sv",
    "build/spare/metal/patched/rtl/top/ofb_return_pipe.sv",
    "build/spare/metal/patched/rtl/top/ofb_sequencer.sv",
    "build/spare/metal/patched/rtl/top/ofb_xbar.sv",
    "build/spare/metal/patched/rtl/top/ofb_line_out.sv",
    "build/spare/metal/patched/rtl/top/ofb_ahb_regs.sv",
    "build/spare/metal/patched/rtl/top/ofb_cfg_agent.sv",
    "build/spare/metal/patched/rtl/top/ofb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.588235,
      "target_ns": 0.588235
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ofb_tb",
    "files": [
      "build/spare/metal/bench/tb/ofb_tb_pkg.sv",
      "build/spare/metal/bench/tb/ofb_tb_ahb.sv",
      "build/spare/metal/bench/tb/ofb_tb_trib.sv",
      "build/spare/metal/bench/tb/ofb_tb_model.sv",
      "build/spare/metal/bench/tb/ofb_tb.sv"
    ],
    "inc": [
      "build/spare/metal/bench/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=maps +seed=1",
      "+test=switch",
      "+test=start",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=both_resets",
      "+test=ecc",
      "+test=markers",
      "+test=sparse",
      "+test=ahb",
      "+test=pairs"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/spare/metal/bench/model/ofb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "ofb_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/top.mk",
    "sdc": [
      "constraints/ofb_top.sdc"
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
