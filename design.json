{
  "top": "tenaya_npu",
  "files": [
    "rtl/npu_booth_encoder.v",
    "rtl/npu_booth_selector.v",
    "rtl/npu_carry_save_adder.v",
    "rtl/npu_clock_gate.v",
    "rtl/npu_compressor_4to2.v",
    "rtl/npu_csa_tree.v",
    "rtl/npu_d2s.v",
    "rtl/npu_lane.v",
    "rtl/npu_lbc.v",
    "rtl/npu_lbc_mask_store.v",
    "rtl/npu_lbc_store.v",
    "rtl/npu_mask.v",
    "rtl/npu_orf.v",
    "rtl/npu_prefix_adder.v",
    "rtl/npu_reset.v",
    "rtl/npu_reset_bypass.v",
    "rtl/npu_ring.v",
    "rtl/npu_ring_node.v",
    "rtl/npu_ring_regs.v",
    "rtl/npu_rnq.v",
    "rtl/npu_scale.v",
    "rtl/npu_sched_rom.v",
    "rtl/npu_seq.v",
    "rtl/npu_sram_256x128.v",
    "rtl/npu_sram_256x256.v",
    "rtl/npu_sram_256x32.v",
    "rtl/npu_sram_64x256.v",
    "rtl/npu_sync.v",
    "rtl/npu_wgt.v",
    "rtl/tenaya_npu.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "tenaya_npu_tb",
    "files": [
      "tb/tenaya_npu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cadence",
      "+test=slow",
      "+test=arith",
      "+test=ring",
      "+test=errors",
      "+test=framing",
      "+test=reset +seed=7",
      "+test=twoframe",
      "+test=wide",
      "+test=reset_states +seed=7",
      "+test=cap +seed=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "spec/tenaya_npu.rst",
  "model": "model/tenaya_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/tenaya_npu.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quad_interval_cycles",
    "claimed": 42
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
