{
  "top": "dce_channel",
  "files": [
    "rtl/dce_pkg.sv",
    "rtl/dce_sync.sv",
    "rtl/dce_clock_gate.sv",
    "rtl/dce_ring_node.sv",
    "rtl/dce_line_in.sv",
    "rtl/dce_gearbox_down.sv",
    "rtl/dce_gearbox_up.sv",
    "rtl/dce_fill_merge.sv",
    "rtl/dce_line_out.sv",
    "rtl/dce_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_mem",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_ctl",
      "period_ns": 1.818,
      "target_ns": 1.818
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "mem_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fatimar_dce_tb",
    "instance": "dut.u_channel0",
    "files": [
      "rtl/dce_reset_sync.sv",
      "rtl/dce_clock_div.sv",
      "rtl/dce_clock_mux.sv",
      "rtl/dce_clock_reset.sv",
      "rtl/dce_sram_mask.sv",
      "rtl/dce_sram_tag.sv",
      "rtl/dce_sram_fill.sv",
      "rtl/fakeram7_64x256.sv",
      "rtl/dce_host_port.sv",
      "rtl/dce_pending_table.sv",
      "rtl/dce_tracker.sv",
      "rtl/dce_fetch_engine.sv",
      "rtl/dce_channel_router.sv",
      "rtl/fatimar_dce.sv",
      "model/dce_ref_model.sv",
      "tb/dce_tb_pkg.sv",
      "tb/dce_host_driver.sv",
      "tb/dce_far_model.sv",
      "tb/dce_controller_model.sv",
      "tb/dce_ring_driver.sv",
      "tb/dce_test_program.sv",
      "tb/fatimar_dce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/far_write_after_ctl_reset.case",
      "tests/cases/lookup_after_eviction.case",
      "tests/cases/lookup_after_location.case"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=evict",
      "+test=order",
      "+test=reset_mem",
      "+test=reset_ctl",
      "+test=reset_far",
      "+test=reset_ring",
      "+test=reset_min",
      "+test=errors",
      "+test=stale"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dce_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/dce_channel_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
