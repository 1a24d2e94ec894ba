{
  "top": "tulle_npe",
  "files": [
    "rtl/npe_pkg.sv",
    "rtl/npe_ahb_subordinate.sv",
    "rtl/npe_clock_gate.sv",
    "rtl/npe_clock_reset.sv",
    "rtl/npe_config_regs.sv",
    "rtl/npe_control.sv",
    "rtl/npe_expand_crossbar.sv",
    "rtl/npe_lane.sv",
    "rtl/npe_lane_array.sv",
    "rtl/npe_level_buffer.sv",
    "rtl/npe_level_ingress.sv",
    "rtl/npe_level_path.sv",
    "rtl/npe_level_reader.sv",
    "rtl/npe_packer.sv",
    "rtl/npe_range_term.sv",
    "rtl/npe_reduce_carry.sv",
    "rtl/npe_reduce_local.sv",
    "rtl/npe_reducer.sv",
    "rtl/npe_reset_stretch.sv",
    "rtl/npe_reset_sync.sv",
    "rtl/npe_result_drain.sv",
    "rtl/npe_result_fifo.sv",
    "rtl/npe_result_path.sv",
    "rtl/npe_sram_256x64.sv",
    "rtl/npe_sram_32x46.sv",
    "rtl/npe_sync.sv",
    "rtl/npe_term_table.sv",
    "rtl/npe_value_aligner.sv",
    "rtl/npe_value_window.sv",
    "rtl/tulle_npe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tulle_npe_tb",
    "files": [
      "tb/npe_model_pkg.sv",
      "tb/npe_stim_pkg.sv",
      "tb/tulle_npe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rows",
      "+test=short",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_pulse",
      "+test=config",
      "+test=malformed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=count_limit"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/npe_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
