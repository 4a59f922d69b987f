{
  "top": "ofb_slice",
  "files": [
    "build/spare/patched/rtl/common/ofb_sync.sv",
    "build/spare/patched/rtl/common/ofb_reset_sync.sv",
    "build/spare/patched/rtl/common/ofb_clock_gate.sv",
    "build/spare/patched/rtl/common/ofb_sram_256x128.sv",
    "build/spare/patched/rtl/common/ofb_sram_256x32.sv",
    "build/spare/patched/rtl/common/ofb_secded_enc.sv",
    "build/spare/patched/rtl/common/ofb_secded_dec.sv",
    "build/spare/patched/rtl/slice/ofb_ingress.sv",
    "build/spare/patched/rtl/slice/ofb_oh_gen.sv",
    "build/spare/patched/rtl/slice/ofb_frame_buffer.sv",
    "build/spare/patched/rtl/slice/ofb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.588235,
      "target_ns": 0.588235
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ofb_tb",
    "files": [
      "build/spare/patched/rtl/top/ofb_return_pipe.sv",
      "build/spare/patched/rtl/top/ofb_sequencer.sv",
      "build/spare/patched/rtl/top/ofb_xbar.sv",
      "build/spare/patched/rtl/top/ofb_line_out.sv",
      "build/spare/patched/rtl/top/ofb_ahb_regs.sv",
      "build/spare/patched/rtl/top/ofb_cfg_agent.sv",
      "build/spare/patched/rtl/top/ofb_top.sv",
      "tb/ofb_tb_pkg.sv",
      "tb/ofb_tb_ahb.sv",
      "tb/ofb_tb_trib.sv",
      "tb/ofb_tb_model.sv",
      "tb/ofb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.g_slice[0].u_slice",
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
  "model": "model/ofb_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/slice.mk",
    "sdc": [
      "constraints/ofb_slice.sdc"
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
