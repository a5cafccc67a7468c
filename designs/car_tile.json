{
  "top": "car_tile",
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
    "rtl/car_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "car_top_tb",
    "files": [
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
      "rtl/car_top.sv",
      "tb/car_tb_pin_checks.sv",
      "tb/car_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_tile0",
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
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/car_tile/config.mk",
    "sdc": [
      "constraints/car_tile_func.sdc"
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
