# Simulation of the top-level testbench with Poppy and Verilator

BUILD ?= build
THREADS ?= 4

SIM_DIR := $(BUILD)/sim
SIM_RUNS := workload two_channel idle ticks backpressure underrun enable reset_core reset_reg regmap rates
SIM_PERIOD_NS := 7.142

# Kit models for the RTL's cell and SRAM instances
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_KIT_FILES := tb/cells/sg13g2_slgcp_1.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Take the RTL from its file list once there is one
ifneq ($(wildcard rtl/files.f),)
SIM_RTL_ARGS := -f rtl/files.f $(SIM_KIT_FILES)
SIM_RTL_DEPS := rtl/files.f $(wildcard rtl/*/*.sv) $(SIM_KIT_FILES)
else
SIM_RTL_FILES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) $(sort $(wildcard rtl/top/*.sv)) $(SIM_KIT_FILES)
SIM_RTL_ARGS := $(SIM_RTL_FILES)
SIM_RTL_DEPS := $(SIM_RTL_FILES)
endif

SIM_BENCH_FILES := tb/olt_bench_pkg.sv tb/reg_host.sv tb/dump_monitor.sv tb/epoch_tracker.sv tb/olt_tb.sv

# Clock-gate probe and bus watcher, bound into the testbench by the RTL's
# names; the netlist runs take their own probe from tests/netlist
SIM_PROBE_FILES := tb/gate_watch.sv tb/fine_gate_watch.sv tb/gate_probe.sv tb/ctl_bus_watch.sv

# Take the SRAM models without their timing checks, which report false hold violations at zero delay
SIM_POPPY_DEFINES := -DFUNCTIONAL

# A run passes when its last bench line is BENCH PASS and no check or RTL
# assertion failed. Poppy reports a failed assertion and runs on.
SIM_ASSERT_FAILED := ProcAssertFail|Assertion failed

define sim_verdict
verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 || true); \
if grep -q -E '$(SIM_ASSERT_FAILED)' $(1); then verdict="assertion failed, see $(1)"; fi; \
if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $(1); then echo "$(2): BENCH PASS"; \
else echo "$(2): $${verdict:-no verdict, see $(1)}"; fi
endef

define sim_summary
@passed=0; failed=0; \
for run in $(SIM_RUNS); do \
	log=$(SIM_DIR)/$(1)/$$run.log; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log 2>/dev/null | tail -n 1 || true); \
	if [ "$$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' $$log && ! grep -q -E '$(SIM_ASSERT_FAILED)' $$log; then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "$(1) $$run: $${verdict:-no verdict}"; fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: sim sim-verilator sim-verilator-build $(SIM_RUNS:%=sim-%) $(SIM_RUNS:%=sim-verilator-%) ctl-bus-watch-case

# Every run in the simulator, then the summary
sim: $(SIM_RUNS:%=sim-%)
	$(call sim_summary,simulator)

$(SIM_RUNS:%=sim-%): sim-%:
	@mkdir -p $(SIM_DIR)/simulator
	@echo "poppy: run $*"
	@poppy sim $(SIM_POPPY_DEFINES) $(SIM_RTL_ARGS) $(SIM_BENCH_FILES) $(SIM_PROBE_FILES) --top olt_tb --threads 1 --cache $(SIM_DIR)/simulator/cache \
		+test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/simulator/$*.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/simulator/$*.log,poppy $*)

# Every run in Verilator, as sign-off builds it
sim-verilator: $(SIM_RUNS:%=sim-verilator-%)
	$(call sim_summary,verilator)

sim-verilator-build: $(SIM_DIR)/verilator/olt_tb

$(SIM_DIR)/verilator/olt_tb: $(SIM_RTL_DEPS) $(SIM_BENCH_FILES) $(SIM_PROBE_FILES) tools/sim.mk
	@mkdir -p $(@D)
	verilator --binary --timing -j $(THREADS) -Wno-fatal -Wno-lint -Wno-style --top-module olt_tb \
		--Mdir $(@D)/obj -o ../olt_tb $(SIM_RTL_ARGS) $(SIM_BENCH_FILES) $(SIM_PROBE_FILES) > $(@D)/build.log 2>&1 \
		|| { tail -n 40 $(@D)/build.log; exit 1; }

$(SIM_RUNS:%=sim-verilator-%): sim-verilator-%: $(SIM_DIR)/verilator/olt_tb
	@echo "verilator: run $*"
	@$< +test=$* +period_ns=$(SIM_PERIOD_NS) > $(SIM_DIR)/verilator/$*.log 2>&1 || true
	@$(call sim_verdict,$(SIM_DIR)/verilator/$*.log,verilator $*)

# One register unit driven with host writes one cycle apart and then back to
# back. The bus watcher must report the second pair alone.
CTL_BUS_CASE_FILES := tb/cells/sg13g2_slgcp_1.v rtl/common/olt_clock_gate.sv rtl/tile/carrier_table.sv \
	rtl/tile/secondary_lookup.sv rtl/tile/tile_regs.sv tests/formal/tile_regs_r11.sv tests/formal/regs_unit.sv \
	tb/olt_bench_pkg.sv tb/ctl_bus_watch.sv tests/bus/back_to_back_tb.sv
CTL_BUS_CASE_LOG := $(SIM_DIR)/case/ctl_bus_watch.log

ctl-bus-watch-case:
	@mkdir -p $(SIM_DIR)/case
	@echo "poppy: run the bus watcher on back-to-back host writes"
	@poppy sim $(CTL_BUS_CASE_FILES) --top back_to_back_tb --threads 1 --cache $(SIM_DIR)/case/cache \
		> $(CTL_BUS_CASE_LOG) 2>&1 || true
	@grep -E '^(back_to_back|bus|BENCH FAIL)' $(CTL_BUS_CASE_LOG) | sed 's/^/  /' || true
	@fired=$$(grep -c '^BENCH FAIL bus: ' $(CTL_BUS_CASE_LOG) || true); \
	other=$$(grep '^BENCH FAIL' $(CTL_BUS_CASE_LOG) | grep -vc '^BENCH FAIL bus: ' || true); \
	if [ "$$fired" = 1 ] && [ "$$other" = 0 ] && grep -q '^back_to_back: done' $(CTL_BUS_CASE_LOG); then \
	  echo "ctl_bus_watch_case: the watcher fired once, on the back-to-back pair, as it must"; \
	else \
	  echo "ctl_bus_watch_case: FAIL: the watcher fired $$fired times, with $$other other failures, see $(CTL_BUS_CASE_LOG)"; \
	  exit 1; \
	fi
