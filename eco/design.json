{
  "top": "dunedin_ime",
  "files": [
    "build/eco/source/rtl/ime_clock_gate.sv",
    "build/eco/source/rtl/ime_core_control.sv",
    "build/eco/source/rtl/ime_csr.sv",
    "build/eco/source/rtl/ime_dispatch.sv",
    "build/eco/source/rtl/ime_issue_queue.sv",
    "build/eco/source/rtl/ime_key_expand.sv",
    "build/eco/source/rtl/ime_key_store.sv",
    "build/eco/source/rtl/ime_return_path.sv",
    "build/eco/source/rtl/ime_round_unit.sv",
    "build/eco/source/rtl/ime_sbox.sv",
    "build/eco/source/rtl/ime_slot_alloc.sv",
    "build/eco/source/rtl/ime_slot_table.sv",
    "build/eco/source/rtl/ime_sram_1r1w_128x64.sv",
    "build/eco/source/rtl/ime_sram_1rw_64x256.sv",
    "build/eco/source/rtl/ime_write_buffer.sv",
    "build/eco/source/rtl/ime_write_ingress.sv",
    "build/eco/source/rtl/dunedin_ime.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dunedin_ime_tb",
    "files": [
      "build/eco/source/tb/aes128_ref_pkg.sv",
      "build/eco/source/tb/dunedin_ime_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reads",
      "+test=writes",
      "+test=errors",
      "+test=deadline",
      "+test=buffered_read",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=resets",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/source/model/dunedin_ime.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "line_interval_x_round_units",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
