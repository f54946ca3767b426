{
  "top": "aloft_fme",
  "files": [
    "rtl/aloft_fme.sv",
    "rtl/fme_ahb_slave.sv",
    "rtl/fme_bus_relay.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_config_crossing.sv",
    "rtl/fme_credit_counter.sv",
    "rtl/fme_desc_queue.sv",
    "rtl/fme_lane.sv",
    "rtl/fme_lane_control.sv",
    "rtl/fme_mbist_controller.sv",
    "rtl/fme_registers.sv",
    "rtl/fme_reset_copy.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_result_collector.sv",
    "rtl/fme_result_relay.sv",
    "rtl/fme_skid_buffer.sv",
    "rtl/fme_source_router.sv",
    "rtl/fme_sram_128x64.sv",
    "rtl/fme_sram_64x256.sv",
    "rtl/fme_status_crossing.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_test_control.sv",
    "rtl/fme_tile_distributor.sv",
    "rtl/fme_west_input.sv",
    "rtl/lane_bist.sv",
    "rtl/lane_cost_select.sv",
    "rtl/lane_ctrl.sv",
    "rtl/lane_interp.sv",
    "rtl/lane_satd.sv",
    "rtl/lane_source_buffer.sv",
    "rtl/lane_tile_decoder.sv",
    "rtl/lane_tile_fifo.sv",
    "rtl/lane_window_banks.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9259,
      "target_ns": 0.9259
    },
    {
      "port": "fabric_clk",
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
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "aloft_fme_tb",
    "files": [
      "tb/aloft_fme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck=aloft_fme_tb.dut..u_window_banks.].u_sram.u_ram +sram_stuck_bit=187 +sram_stuck0=aloft_fme_tb.dut..u_source_buffer.[0].u_sram.u_ram +sram_stuck0_bit=41 +sram_alias=aloft_fme_tb.dut..u_source_buffer.[1].u_sram.u_ram",
      "+test=one_ahead",
      "+test=short_batch",
      "+test=random +seed=1",
      "+test=source_ahead +fabric_ns=40"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fme_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fme_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/aloft_fme/config.mk",
    "sdc": [
      "constraints/aloft_fme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_mb_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel data storage for H.264 motion compensation"
    ]
  }
}
