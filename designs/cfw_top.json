{
  "top": "cfw_top",
  "files": [
    "rtl/cfw_clock_gate.v",
    "rtl/cfw_crc32.v",
    "rtl/cfw_edf_pick.v",
    "rtl/cfw_egress.v",
    "rtl/cfw_gate.v",
    "rtl/cfw_local_dl.v",
    "rtl/cfw_local_read.v",
    "rtl/cfw_local_ul.v",
    "rtl/cfw_match.v",
    "rtl/cfw_mbist.v",
    "rtl/cfw_merge.v",
    "rtl/cfw_queue_mgr.v",
    "rtl/cfw_regs.v",
    "rtl/cfw_reset_sync.v",
    "rtl/cfw_ring_node.v",
    "rtl/cfw_rx_parse.v",
    "rtl/cfw_slice.v",
    "rtl/cfw_sram_128x64.v",
    "rtl/cfw_sram_256x128.v",
    "rtl/cfw_sync.v",
    "rtl/cfw_transit_fifo.v",
    "rtl/cfw_skid_buffer.v",
    "rtl/cfw_sample_stage.v",
    "rtl/cfw_ul_bus.v",
    "rtl/cfw_dl_bus.v",
    "rtl/cfw_tod.v",
    "rtl/cfw_top_regs.v",
    "rtl/cfw_ring_ctrl.v",
    "rtl/cfw_tap.v",
    "rtl/cfw_mbist_ctrl.v",
    "rtl/cfw_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfw_top_tb",
    "files": [
      "model/cfw_model_pkg.sv",
      "tb/cfw_tb_pkg.sv",
      "tb/cfw_tb_if.sv",
      "tb/cfw_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=r3",
      "+test=r4",
      "+test=r5",
      "+test=sample",
      "+test=tod",
      "+test=stall",
      "+test=queues",
      "+test=bist +sram_stuck_path=u_slice0.g_bank +sram_stuck_row=5 +sram_stuck_bit=70 +sram_stuck_value=1 +bist_fail=0000000f",
      "+test=ports +sram_coupling_path=u_slice5.g_bank[0] +sram_coupling_row=254 +sram_coupling_victim=255 +sram_coupling_bit=0 +bist_fail=02000000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cfw_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "cfw_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfw_top/config.mk",
    "sdc": [
      "sdc/cfw_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
