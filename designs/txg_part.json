{
  "top": "txg_part",
  "files": [
    "rtl/txg_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_256x128.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/part/aligner.sv",
    "rtl/part/aligner_output.sv",
    "rtl/part/credits.sv",
    "rtl/part/descriptor_intake.sv",
    "rtl/part/drain.sv",
    "rtl/part/link_input.sv",
    "rtl/part/priority_encoder.sv",
    "rtl/part/splitter.sv",
    "rtl/part/staging.sv",
    "rtl/part/staging_bank_arbiter.sv",
    "rtl/part/tag_table.sv",
    "rtl/part/txg_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "txg_tb",
    "files": [
      "rtl/spine/ahb_slave.sv",
      "rtl/spine/core_handshake.sv",
      "rtl/spine/desc_router.sv",
      "rtl/spine/descriptor_queue.sv",
      "rtl/spine/event_counter.sv",
      "rtl/spine/port_registers.sv",
      "rtl/spine/read_arbiter.sv",
      "rtl/spine/read_buffer.sv",
      "rtl/spine/read_router.sv",
      "rtl/spine/reg_file.sv",
      "rtl/spine/request_queue.sv",
      "rtl/spine/txg_spine.sv",
      "rtl/top/txg_top.sv",
      "tb/txg_tb_pkg.sv",
      "tb/txg_tb_ahb.sv",
      "tb/txg_tb_memory.sv",
      "tb/txg_tb_monitor.sv",
      "tb/txg_tb_sink.sv",
      "tb/txg_tb_source.sv",
      "tb/txg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=whole_burst",
      "+test=segments +seed=3",
      "+test=hold",
      "+test=core_reset +seed=5",
      "+test=fab_reset +seed=6",
      "+test=both_resets +seed=7",
      "+test=errors +seed=8",
      "+test=registers",
      "+test=alignment"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txg_reference.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/txg_part_func.sdc",
      "constraints/txg_part_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}