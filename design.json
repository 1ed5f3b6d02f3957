{
  "top": "dunedin_ime",
  "files": [
    "rtl/ime_clock_gate.sv",
    "rtl/ime_core_control.sv",
    "rtl/ime_csr.sv",
    "rtl/ime_dispatch.sv",
    "rtl/ime_issue_queue.sv",
    "rtl/ime_key_expand.sv",
    "rtl/ime_key_store.sv",
    "rtl/ime_return_path.sv",
    "rtl/ime_round_unit.sv",
    "rtl/ime_sbox.sv",
    "rtl/ime_slot_alloc.sv",
    "rtl/ime_slot_table.sv",
    "rtl/ime_sram_1r1w_128x64.sv",
    "rtl/ime_sram_1rw_64x256.sv",
    "rtl/ime_write_buffer.sv",
    "rtl/ime_write_ingress.sv",
    "rtl/dunedin_ime.sv"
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
      "tb/aes128_ref_pkg.sv",
      "tb/dunedin_ime_tb.sv"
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
  "model": "model/dunedin_ime.py",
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
