{
  "top": "rov_top",
  "files": [
    "rtl/rov_pkg.sv",
    "rtl/rov_clock_gate.sv",
    "rtl/rov_crossbar.sv",
    "rtl/rov_crossbar_output.sv",
    "rtl/rov_crossbar_port.sv",
    "rtl/rov_event_counter.sv",
    "rtl/rov_register_block.sv",
    "rtl/rov_reset_sync.sv",
    "rtl/rov_retire_stage.sv",
    "rtl/rov_root_gate.sv",
    "rtl/rov_slice.sv",
    "rtl/rov_slice_drain.sv",
    "rtl/rov_slice_l2fifo.sv",
    "rtl/rov_slice_merge.sv",
    "rtl/rov_slice_rtfifo.sv",
    "rtl/rov_slice_tags.sv",
    "rtl/rov_sram_64x64.sv",
    "rtl/rov_status.sv",
    "rtl/rov_ticket.sv",
    "rtl/rov_ticket_bank.sv",
    "rtl/rov_ticket_fifo.sv",
    "rtl/rov_ticket_table.sv",
    "rtl/rov_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "aclk",
      "period_ns": 2.0,
      "target_ns": 2.0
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
    "top": "rov_top_tb",
    "files": [
      "tb/rov_tb_pkg.sv",
      "tb/rov_tb_shaders.sv",
      "tb/rov_tb_rasterizer.sv",
      "tb/rov_tb_l2_banks.sv",
      "tb/rov_tb_axi_master.sv",
      "tb/rov_tb_scoreboard.sv",
      "tb/rov_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=overlap +seed=2",
      "+test=latency +seed=3",
      "+test=random +seed=4",
      "+test=reorder +seed=5",
      "+test=ordering +seed=6",
      "+test=backpressure +seed=7",
      "+test=guard +seed=8",
      "+test=core_reset +seed=9",
      "+test=axi_reset +seed=10",
      "+test=registers +seed=11",
      "+test=idle +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rov_model.py",
  "macros": [
    "fakeregfile_64x64",
    "rov_slice",
    "rov_ticket"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/rov_top/config.mk",
    "sdc": [
      "eco/rov_top/rov_top_eco.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
