{
  "top": "gable_mcu",
  "files": [
    "rtl/gable_bank.v",
    "rtl/gable_bank_arbiter.v",
    "rtl/gable_canary_group.v",
    "rtl/gable_core.v",
    "rtl/gable_core_alu.v",
    "rtl/gable_core_compressed.v",
    "rtl/gable_core_csr.v",
    "rtl/gable_core_decode.v",
    "rtl/gable_core_divider.v",
    "rtl/gable_core_fetch.v",
    "rtl/gable_core_multiplier.v",
    "rtl/gable_core_regfile.v",
    "rtl/gable_core_store_buffer.v",
    "rtl/gable_delay_line.v",
    "rtl/gable_eru.v",
    "rtl/gable_eru_controller.v",
    "rtl/gable_fabric_port.v",
    "rtl/gable_icg.v",
    "rtl/gable_mbist.v",
    "rtl/gable_mcu.v",
    "rtl/gable_reg_bridge.v",
    "rtl/gable_reg_bridge_aon.v",
    "rtl/gable_regs.v",
    "rtl/gable_reset_sync.v",
    "rtl/gable_revision.v",
    "rtl/gable_sram.v",
    "rtl/gable_sync2.v",
    "rtl/gable_vreg_port.v",
    "rtl/gable_xbar.v",
    "rtl/gable_xbar_master.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0416,
      "target_ns": 1.0416
    },
    {
      "port": "clk_aon",
      "period_ns": 52.083,
      "target_ns": 52.083
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_aon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gable_tb",
    "files": [
      "tb/gable_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=program +case=isa",
      "+test=program +case=random_a +seed=3",
      "+test=program +case=random_b +seed=4",
      "+test=replay",
      "+test=latency",
      "+test=ordering",
      "+test=resets",
      "+test=bist",
      "+test=bist_fault +sram_stuck_high=f0 +sram_stuck_low=0c +sram_stuck_row=77 +sram_stuck_bit=41",
      "+test=regs",
      "+test=loop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gable_iss.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1056.sdc"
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