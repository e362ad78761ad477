{
  "top": "jesi_rxb",
  "files": [
    "rtl/rxb_sync.sv",
    "rtl/rxb_reset_sync.sv",
    "rtl/rxb_pcs_decode.sv",
    "rtl/rxb_deframe.sv",
    "rtl/rxb_crc32.sv",
    "rtl/rxb_cdc_fifo.sv",
    "rtl/rxb_rx_path.sv",
    "rtl/rxb_classify.sv",
    "rtl/rxb_seq_check.sv",
    "rtl/rxb_pause_timers.sv",
    "rtl/rxb_counters.sv",
    "rtl/rxb_cell_stage.sv",
    "rtl/rxb_port.sv",
    "rtl/rxb_clock_gate.sv",
    "rtl/rxb_bank_pair.sv",
    "rtl/rxb_link_ram.sv",
    "rtl/rxb_alloc.sv",
    "rtl/rxb_queue.sv",
    "rtl/rxb_group.sv",
    "rtl/rxb_reader.sv",
    "rtl/rxb_occupancy.sv",
    "rtl/rxb_port_ctrl.sv",
    "rtl/rxb_ring_node.sv",
    "rtl/rxb_regs.sv",
    "rtl/jesi_rxb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk2",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "rx_clk3",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jesi_rxb_tb",
    "files": [
      "tb/rxb_tb_pkg.sv",
      "tb/jesi_rxb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=priority",
      "+test=errors",
      "+test=refusal",
      "+test=pause",
      "+test=resets",
      "+test=stop",
      "+test=ring",
      "+test=overflow",
      "+test=resync",
      "+test=corrupt"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rxb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "rxb_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jesi_rxb/config.mk",
    "sdc": [
      "flow/constraints/jesi_rxb.sdc",
      "flow/constraints/jesi_rxb_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Analog-digital system on chip of the MCT-01 peripheral controller based on the MULTICORE platform IP libraries, section 4, packet descriptor format"
    ]
  }
}
