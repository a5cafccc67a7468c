{
  "top": "car_top",
  "files": [
    "rtl/car_pkg.sv",
    "rtl/car_sram_256x128.sv",
    "rtl/car_sram_256x64.sv",
    "rtl/car_clock_gate.sv",
    "rtl/car_sync.sv",
    "rtl/car_check_arm.sv",
    "rtl/car_tile_config.sv",
    "rtl/car_tile_feature_buffer.sv",
    "rtl/car_tile_luma_buffer.sv",
    "rtl/car_tile_mac_array.sv",
    "rtl/car_tile_mac_column.sv",
    "rtl/car_tile_map_fetch.sv",
    "rtl/car_tile_receiver.sv",
    "rtl/car_tile_requant.sv",
    "rtl/car_tile_sender.sv",
    "rtl/car_tile_sequencer.sv",
    "rtl/car_tile.sv",
    "rtl/car_top_arbiter.sv",
    "rtl/car_top_axi.sv",
    "rtl/car_top_crossbar.sv",
    "rtl/car_top_distributor.sv",
    "rtl/car_top_fifo.sv",
    "rtl/car_top_generator.sv",
    "rtl/car_top_merger.sv",
    "rtl/car_top_regs.sv",
    "rtl/car_top_reset.sv",
    "rtl/car_top_side_input.sv",
    "rtl/car_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "axi_clk",
      "period_ns": 1.818,
      "target_ns": 1.818
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "car_top_tb",
    "files": [
      "tb/car_tb_pin_checks.sv",
      "tb/car_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stall_map",
      "+test=tall",
      "+test=two_pictures",
      "+test=bad_records",
      "+test=full_range",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=registers",
      "+test=slot_reuse",
      "+test=weights_midpicture"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/car_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "car_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/car_top/config.mk",
    "sdc": [
      "constraints/car_top_func.sdc"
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
