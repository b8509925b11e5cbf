{
  "top": "shiso_ckpt",
  "files": [
    "rtl/common/ckpt_icg.sv",
    "rtl/common/ckpt_mem_meta.sv",
    "rtl/common/ckpt_mem_state.sv",
    "rtl/common/ckpt_mem_value.sv",
    "rtl/common/ckpt_reset_sync.sv",
    "rtl/common/ckpt_sync.sv",
    "rtl/lane/ckpt_bank.sv",
    "rtl/lane/ckpt_history_flags.sv",
    "rtl/lane/ckpt_lane.sv",
    "rtl/lane/ckpt_record_check.sv",
    "rtl/top/ckpt_ahb_slave.sv",
    "rtl/top/ckpt_bist_controller.sv",
    "rtl/top/ckpt_cycle_table.sv",
    "rtl/top/ckpt_handshake_response.sv",
    "rtl/top/ckpt_registers.sv",
    "rtl/top/ckpt_sequencer.sv",
    "rtl/top/ckpt_tap.sv",
    "rtl/top/shiso_ckpt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "sync": true
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "shiso_ckpt_tb",
    "files": [
      "tb/shiso_ckpt_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/sustained.hex",
      "tests/cases/workload.hex",
      "tests/cases/reset_core.hex",
      "tests/cases/reset_host.hex",
      "tests/cases/arm.hex",
      "tests/cases/exhaust.hex",
      "tests/cases/ahb.hex",
      "tests/cases/tap.hex",
      "tests/cases/bist_fault.hex",
      "tests/cases/record_fault.hex",
      "tests/cases/record_newer.hex",
      "tests/cases/ring_overwrite.hex"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=sustained",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_host",
      "+test=arm",
      "+test=exhaust",
      "+test=ahb",
      "+test=tap",
      "+test=bist_fault +macro_fault=u_lane0.*g_bank[0].u_bank.u_value,u_lane0.*g_bank[0].u_bank.u_meta,u_lane0.*g_bank[2].u_bank.u_meta,u_lane2.*g_bank[1].u_bank.u_value,u_lane2.*g_bank[1].u_bank.u_meta,u_lane2.*g_bank[3].u_bank.u_state,u_cycle_table.*g_macro[0].u_row,u_cycle_table.*g_macro[1].u_row +macro_fault_bit=9",
      "+test=record_fault +macro_fault=u_lane0.*g_bank[1].u_bank.u_meta +macro_fault_bit=9",
      "+test=record_newer +macro_fault=u_lane0.*g_bank[0].u_bank.u_meta,u_lane0.*g_bank[1].u_bank.u_meta,u_lane0.*g_bank[2].u_bank.u_meta,u_lane0.*g_bank[3].u_bank.u_meta,u_lane1.*g_bank[0].u_bank.u_meta,u_lane1.*g_bank[1].u_bank.u_meta,u_lane1.*g_bank[2].u_bank.u_meta,u_lane1.*g_bank[3].u_bank.u_meta,u_lane2.*g_bank[0].u_bank.u_meta,u_lane2.*g_bank[1].u_bank.u_meta,u_lane2.*g_bank[2].u_bank.u_meta,u_lane2.*g_bank[3].u_bank.u_meta,u_lane3.*g_bank[0].u_bank.u_meta,u_lane3.*g_bank[1].u_bank.u_meta,u_lane3.*g_bank[2].u_bank.u_meta,u_lane3.*g_bank[3].u_bank.u_meta +macro_fault_bit=8 +macro_fault_value=1",
      "+test=ring_overwrite"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ckpt_model.py",
  "macros": [
    "ckpt_lane",
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shiso_ckpt.mk",
    "sdc": [
      "constraints/shiso_ckpt/func.sdc"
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
