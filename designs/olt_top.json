{
  "top": "olt_top",
  "files": [
    "rtl/common/olt_clock_gate.sv",
    "rtl/common/olt_sync.sv",
    "rtl/common/olt_reset_sync.sv",
    "rtl/common/olt_sram_sp256x64.sv",
    "rtl/common/olt_sram_dp256x32.sv",
    "rtl/tile/altboc_replica.sv",
    "rtl/tile/carrier_nco.sv",
    "rtl/tile/carrier_table.sv",
    "rtl/tile/code_gen.sv",
    "rtl/tile/code_nco.sv",
    "rtl/tile/correlator.sv",
    "rtl/tile/correlators.sv",
    "rtl/tile/prn_generator.sv",
    "rtl/tile/rotator.sv",
    "rtl/tile/secondary_code.sv",
    "rtl/tile/secondary_lookup.sv",
    "rtl/tile/tile_dump.sv",
    "rtl/tile/tile_input.sv",
    "rtl/tile/tile_regs.sv",
    "rtl/tile/olt_tile.sv",
    "rtl/top/cordic_unwrap.sv",
    "rtl/top/ctl_bus.sv",
    "rtl/top/dump_collector.sv",
    "rtl/top/dump_ring.sv",
    "rtl/top/mdl_feeder.sv",
    "rtl/top/reg_block.sv",
    "rtl/top/reg_bridge.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/smp_feeder.sv",
    "rtl/top/olt_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "olt_tb",
    "files": ["tb/olt_bench_pkg.sv", "tb/epoch_tracker.sv", "tb/dump_monitor.sv", "tb/reg_host.sv", "tb/olt_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=two_channel", "+test=idle", "+test=ticks", "+test=backpressure",
                 "+test=underrun", "+test=enable", "+test=reset_core", "+test=reset_reg", "+test=regmap", "+test=rates"]
  },
  "spec": "doc/spec.rst",
  "model": "model/olt_model.py",
  "macros": ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "olt_tile"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/olt_top.sdc"]},
  "goal": {"figure": "bench_epoch_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
