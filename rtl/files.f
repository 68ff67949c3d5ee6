rtl/common/olt_clock_gate.sv
rtl/common/olt_sync.sv
rtl/common/olt_reset_sync.sv
rtl/common/olt_sram_sp256x64.sv
rtl/common/olt_sram_dp256x32.sv
rtl/tile/altboc_replica.sv
rtl/tile/carrier_nco.sv
rtl/tile/carrier_table.sv
rtl/tile/code_gen.sv
rtl/tile/code_nco.sv
rtl/tile/correlator.sv
rtl/tile/correlators.sv
rtl/tile/prn_generator.sv
rtl/tile/rotator.sv
rtl/tile/secondary_code.sv
rtl/tile/secondary_lookup.sv
rtl/tile/tile_dump.sv
rtl/tile/tile_input.sv
rtl/tile/tile_regs.sv
rtl/tile/olt_tile.sv
rtl/top/cordic_unwrap.sv
rtl/top/ctl_bus.sv
rtl/top/dump_collector.sv
rtl/top/dump_ring.sv
rtl/top/mdl_feeder.sv
rtl/top/reg_block.sv
rtl/top/reg_bridge.sv
rtl/top/reg_port.sv
rtl/top/smp_feeder.sv
rtl/top/olt_top.sv
