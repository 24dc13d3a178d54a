{
  "top": "hje_shuffle",
  "files": [
    "rtl/hje_pkg.sv",
    "rtl/hje_icg.sv",
    "rtl/hje_rf_64x64.sv",
    "rtl/hje_rf_128x64.sv",
    "rtl/hje_shuffle_crc.sv",
    "rtl/hje_shuffle_ingress.sv",
    "rtl/hje_shuffle_enqueue.sv",
    "rtl/hje_shuffle_queue.sv",
    "rtl/hje_shuffle_arbiter.sv",
    "rtl/hje_shuffle_tx.sv",
    "rtl/hje_shuffle_rx.sv",
    "rtl/hje_shuffle_lane.sv",
    "rtl/hje_shuffle.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "hje_tb",
    "files": [
      "rtl/hje_sync.sv",
      "rtl/hje_sram_256x128.sv",
      "rtl/hje_sram_128x64.sv",
      "rtl/hje_slice_input.sv",
      "rtl/hje_slice_valid.sv",
      "rtl/hje_slice_match.sv",
      "rtl/hje_slice.sv",
      "rtl/hje_top_reset.sv",
      "rtl/hje_top_regport.sv",
      "rtl/hje_top_regs.sv",
      "rtl/hje_top_sequencer.sv",
      "rtl/hje_top_ingress.sv",
      "rtl/hje_top_dispatch.sv",
      "rtl/hje_top_fifo.sv",
      "rtl/hje_top_merge.sv",
      "rtl/hje_top.sv",
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "tb/hje_tb_pkg.sv",
      "tb/hje_tb_fabric.sv",
      "tb/hje_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_shuffle",
    "plusargs": [
      "+test=workload",
      "+test=stall",
      "+test=overflow",
      "+test=flush",
      "+test=link_errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_reset",
      "+test=early",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hje_model.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "model/macros/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "model/macros/fakeregfile_128x64.sv"
      ]
    },
    {
      "name": "fakeram_256x128",
      "model": [
        "model/macros/fakeram_256x128.sv"
      ]
    },
    {
      "name": "fakeram7_128x64",
      "model": [
        "model/macros/fakeram7_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/hje_shuffle.tcl",
    "sdc": [
      "constraints/hje_shuffle.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_tuples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
