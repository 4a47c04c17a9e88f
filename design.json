{
  "top": "nra",
  "files": [
    "rtl/nra_pkg.sv",
    "rtl/common/bit_sync.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_mux.sv",
    "rtl/common/mbist_collar.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_128x64.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x64.sv",
    "rtl/common/sram_64x256.sv",
    "rtl/lane/lane_b_bits.sv",
    "rtl/lane/lane_b_context.sv",
    "rtl/lane/lane_b_offsets.sv",
    "rtl/lane/lane_b_queue.sv",
    "rtl/lane/lane_b_sender.sv",
    "rtl/lane/lane_b_values.sv",
    "rtl/lane/lane_b_writer.sv",
    "rtl/lane/lane_back.sv",
    "rtl/lane/lane_f_context.sv",
    "rtl/lane/lane_f_crossbar.sv",
    "rtl/lane/lane_f_decode.sv",
    "rtl/lane/lane_f_dense.sv",
    "rtl/lane/lane_f_level_pack.sv",
    "rtl/lane/lane_f_queue.sv",
    "rtl/lane/lane_f_scan.sv",
    "rtl/lane/lane_f_source.sv",
    "rtl/lane/lane_f_tile.sv",
    "rtl/lane/lane_f_value_pack.sv",
    "rtl/lane/lane_f_vector.sv",
    "rtl/lane/lane_front.sv",
    "rtl/lane/nra_lane.sv",
    "rtl/top/nra.sv",
    "rtl/top/nra_bist.sv",
    "rtl/top/nra_bus_stage.sv",
    "rtl/top/nra_dispatch.sv",
    "rtl/top/nra_egress.sv",
    "rtl/top/nra_gather.sv",
    "rtl/top/nra_ingress.sv",
    "rtl/top/nra_line_stage.sv",
    "rtl/top/nra_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nra_tb",
    "files": [
      "tb/nra_model_pkg.sv",
      "tb/nra_tb_cases_pkg.sv",
      "tb/nra_tb_scoreboard_pkg.sv",
      "tb/nra_tb_stimulus_pkg.sv",
      "tb/nra_tb_timing_pkg.sv",
      "tb/nra_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=sustained",
      "+test=virus",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=short_lists",
      "+test=odd_pages",
      "+test=column_change+stall_queue",
      "+test=errors+surplus+missing_values",
      "+test=core_reset",
      "+test=bist",
      "+test=bist_fault+status_reset",
      "+test=tap_reset+tap_update"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/nra_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram_256x64",
    "nra_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nra/config.mk",
    "sdc": [
      "constraints/nra_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
