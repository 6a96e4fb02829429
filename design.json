{
  "top": "mtp",
  "files": [
    "rtl/mtp_pkg.sv",
    "rtl/mtp.sv",
    "rtl/mtp_axi_slave.sv",
    "rtl/mtp_bank.sv",
    "rtl/mtp_clock_gate.sv",
    "rtl/mtp_fetch.sv",
    "rtl/mtp_issue.sv",
    "rtl/mtp_req_arbiter.sv",
    "rtl/mtp_reset_sync.sv",
    "rtl/mtp_rsp_buffer.sv",
    "rtl/mtp_sched.sv",
    "rtl/mtp_sched_command.sv",
    "rtl/mtp_sched_pick.sv",
    "rtl/mtp_sched_round_robin.sv",
    "rtl/mtp_sram_bank.sv",
    "rtl/mtp_sram_icache.sv",
    "rtl/mtp_sram_sched.sv",
    "rtl/mtp_sram_tag.sv",
    "rtl/mtp_tile.sv",
    "rtl/mtp_tile_agen.sv",
    "rtl/mtp_tile_alu.sv",
    "rtl/mtp_tile_csa.sv",
    "rtl/mtp_tile_fifo.sv",
    "rtl/mtp_tile_mul.sv",
    "rtl/mtp_tile_reqq.sv",
    "rtl/mtp_tile_shift.sv",
    "rtl/mtp_tile_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mtp_tb",
    "files": [
      "tb/mtp_tb_memory.sv",
      "tb/mtp_tb_axi.sv",
      "tb/mtp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustain",
      "+test=irregular",
      "+test=virus",
      "+test=sync",
      "+test=cache,fetch_livelock,fetch_livelock_128,fetch_two_indexes,fetch_third_line,fetch_entry_one",
      "+test=burst",
      "+test=reqstall,credit_rate",
      "+test=axi,invalidate_reads",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=mixed",
      "+test=order"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mtp_model.py",
  "macros": [
    "mtp_tile",
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x21",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/mtp.sdc"
    ]
  },
  "goal": {
    "figure": "bench_issue_rate",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
