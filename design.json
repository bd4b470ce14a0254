{
  "top": "balsa_me",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_64x64.sv",
    "rtl/win_bank.sv",
    "rtl/win_writer.sv",
    "rtl/slot_table.sv",
    "rtl/apb_bridge.sv",
    "rtl/core_regs.sv",
    "rtl/block_queue.sv",
    "rtl/search_ctl.sv",
    "rtl/align_net.sv",
    "rtl/sad_column.sv",
    "rtl/sad_group.sv",
    "rtl/cost_select.sv",
    "rtl/balsa_me.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "balsa_me_tb",
    "files": [
      "tb/balsa_me_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=idle_gap",
      "+test=backpressure",
      "+test=lost_frame",
      "+test=withdraw",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=malformed",
      "+test=random +seed=2",
      "+test=random +seed=4",
      "+test=edges"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/balsa_me_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
