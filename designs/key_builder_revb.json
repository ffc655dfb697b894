{
  "top": "key_builder",
  "files": [
    "build/eco/revb/rtl/common/clock_gate.sv",
    "build/eco/revb/rtl/common/reset_sync.sv",
    "build/eco/revb/rtl/common/sram_64x256.sv",
    "build/eco/revb/rtl/common/sync_2ff.sv",
    "build/eco/revb/rtl/key_builder/key_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "atcam_tb",
    "files": [
      "build/eco/revb/rtl/common/sram_256x128.sv",
      "build/eco/revb/rtl/common/sram_128x64.sv",
      "build/eco/revb/rtl/lookup_slice/bucket_codeword.sv",
      "build/eco/revb/rtl/lookup_slice/lookup_slice.sv",
      "build/eco/revb/rtl/lookup_slice/secded_decode.sv",
      "build/eco/revb/rtl/atcam_top/atcam_top.sv",
      "build/eco/revb/rtl/atcam_top/ring_node.sv",
      "build/eco/revb/rtl/atcam_top/secded_encode.sv",
      "build/eco/revb/rtl/atcam_top/write_staging.sv",
      "build/eco/revb/tb/atcam_tb.sv"
    ],
    "instance": "dut.u_key_builder",
    "plusargs": [
      "+test=workload",
      "+test=rewrite",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=ordering",
      "+test=errors",
      "+test=registers",
      "+test=keys",
      "+test=scan",
      "+test=entry_reset",
      "+test=revb_ecc",
      "+test=revb_l4"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "inc": []
  },
  "spec": "doc/specification.rst",
  "model": "model/atcam_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/key_builder/config.mk",
    "sdc": [
      "constraints/key_builder.func.sdc"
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
