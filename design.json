{
  "top": "scs_chip",
  "files": [
    "rtl/scs_pkg.sv",
    "rtl/scs_sync.sv",
    "rtl/scs_reset_sync.sv",
    "rtl/scs_queue_reset.sv",
    "rtl/scs_clock_gate.sv",
    "rtl/scs_clock_mux.sv",
    "rtl/scs_sram_1p.sv",
    "rtl/scs_sram_2p.sv",
    "rtl/scs_link_rx.sv",
    "rtl/scs_subsum_fifo.sv",
    "rtl/scs_sequencer.sv",
    "rtl/scs_history.sv",
    "rtl/scs_sign_gen.sv",
    "rtl/scs_combiner.sv",
    "rtl/scs_accumulator.sv",
    "rtl/scs_record.sv",
    "rtl/scs_result_port.sv",
    "rtl/scs_spi.sv",
    "rtl/scs_bist.sv",
    "rtl/scs_core.sv",
    "rtl/scs_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "lnk_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "scs_chip_tb",
    "files": [
      "tb/scs_chip_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=aligned_close",
      "+test=aligned_close_l5",
      "+test=staggered",
      "+test=link_errors +seed=4",
      "+test=resets +seed=5",
      "+test=spi +seed=6 +then=reset_spi +then_seed=11",
      "+test=bist +seed=7",
      "+test=reset_link +seed=8 +then=reset_core +then_seed=9",
      "+test=reset_power +seed=10",
      "+test=reset_bist +seed=12",
      "+test=dropped_finished +seed=13 +then=dropped_queued +then_seed=15",
      "+test=dropped_cut +seed=14 +then=dropped_isolated +then_seed=16"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/scs_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/scs_chip.sdc"
    ]
  },
  "goal": {
    "figure": "bench_last_result_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
