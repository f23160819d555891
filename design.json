{
  "top": "cbc_top",
  "files": [
    "rtl/common/cbc_pkg.sv",
    "rtl/common/cbc_clock_gate.sv",
    "rtl/common/cbc_fifo.sv",
    "rtl/common/cbc_reg_initiator.sv",
    "rtl/common/cbc_reg_stage.sv",
    "rtl/common/cbc_reg_target.sv",
    "rtl/common/cbc_reset_retime.sv",
    "rtl/common/cbc_reset_sync.sv",
    "rtl/common/cbc_sram_256x128.sv",
    "rtl/common/cbc_sram_256x64.sv",
    "rtl/common/cbc_sync.sv",
    "rtl/slice/cbc_alloc_class_search.sv",
    "rtl/slice/cbc_command_queue.sv",
    "rtl/slice/cbc_frame_alloc.sv",
    "rtl/slice/cbc_free_queue.sv",
    "rtl/slice/cbc_inflight_table.sv",
    "rtl/slice/cbc_req_queue.sv",
    "rtl/slice/cbc_response_order.sv",
    "rtl/slice/cbc_secded_decode.sv",
    "rtl/slice/cbc_secded_encode.sv",
    "rtl/slice/cbc_slice.sv",
    "rtl/slice/cbc_slice_regs.sv",
    "rtl/slice/cbc_tag_pipe.sv",
    "rtl/top/cbc_ahb_slave.sv",
    "rtl/top/cbc_channel_stage.sv",
    "rtl/top/cbc_cmd_arbiter.sv",
    "rtl/top/cbc_egress_staging.sv",
    "rtl/top/cbc_ingress_staging.sv",
    "rtl/top/cbc_lookup_router.sv",
    "rtl/top/cbc_noc_master.sv",
    "rtl/top/cbc_payload_buffer.sv",
    "rtl/top/cbc_payload_dispatch.sv",
    "rtl/top/cbc_payload_engine.sv",
    "rtl/top/cbc_payload_receiver.sv",
    "rtl/top/cbc_payload_registers.sv",
    "rtl/top/cbc_reg_block.sv",
    "rtl/top/cbc_reg_bridge.sv",
    "rtl/top/cbc_rsp_collect.sv",
    "rtl/top/cbc_stat_counters.sv",
    "rtl/top/cbc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cbc_tb",
    "files": [
      "tb/cbc_tb_pkg.sv",
      "tb/cbc_ref_model.sv",
      "tb/cbc_axi_slave.sv",
      "tb/cbc_stream_source.sv",
      "tb/cbc_stream_sink.sv",
      "tb/cbc_lookup_driver.sv",
      "tb/cbc_ahb_master.sv",
      "tb/cbc_port_checker.sv",
      "tb/cbc_ready_monitor.sv",
      "tb/cbc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=inflight",
      "+test=frames",
      "+test=ring",
      "+test=ecc",
      "+test=core_reset",
      "+test=fab_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/cbc_ref_model.sv",
  "macros": [
    "cbc_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/cbc_top.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}