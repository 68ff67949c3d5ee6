{
  "top": "olt_top",
  "files": [
    "build/eco2/rtl/common/olt_clock_gate.sv",
    "build/eco2/rtl/common/olt_sync.sv",
    "build/eco2/rtl/common/olt_reset_sync.sv",
    "build/eco2/rtl/common/olt_sram_sp256x64.sv",
    "build/eco2/rtl/common/olt_sram_dp256x32.sv",
    "build/eco2/rtl/tile/altboc_replica.sv",
    "build/eco2/rtl/tile/carrier_nco.sv",
    "build/eco2/rtl/tile/carrier_table.sv",
    "build/eco2/rtl/tile/code_gen.sv",
    "build/eco2/rtl/tile/code_nco.sv",
    "build/eco2/rtl/tile/correlator.sv",
    "build/eco2/rtl/tile/correlators.sv",
    "build/eco2/rtl/tile/prn_generator.sv",
    "build/eco2/rtl/tile/rotator.sv",
    "build/eco2/rtl/tile/secondary_code.sv",
    "build/eco2/rtl/tile/secondary_lookup.sv",
    "build/eco2/rtl/tile/tile_dump.sv",
    "build/eco2/rtl/tile/tile_input.sv",
    "build/eco2/rtl/tile/tile_regs.sv",
    "build/eco2/rtl/tile/olt_tile.sv",
    "build/eco2/rtl/top/cordic_unwrap.sv",
    "build/eco2/rtl/top/ctl_bus.sv",
    "build/eco2/rtl/top/dump_collector.sv",
    "build/eco2/rtl/top/dump_ring.sv",
    "build/eco2/rtl/top/mdl_feeder.sv",
    "build/eco2/rtl/top/reg_block.sv",
    "build/eco2/rtl/top/reg_bridge.sv",
    "build/eco2/rtl/top/reg_port.sv",
    "build/eco2/rtl/top/smp_feeder.sv",
    "build/eco2/rtl/top/olt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.142,
      "target_ns": 7.142
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olt_tb",
    "files": [
      "build/eco2/tb/olt_bench_pkg.sv",
      "build/eco2/tb/epoch_tracker.sv",
      "build/eco2/tb/dump_monitor.sv",
      "build/eco2/tb/reg_host.sv",
      "build/eco2/tb/olt_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_channel",
      "+test=idle",
      "+test=ticks",
      "+test=backpressure",
      "+test=underrun",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=regmap +scan",
      "+test=rates",
      "+test=code_limits"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/model/olt_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "olt_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/olt_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_epoch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
