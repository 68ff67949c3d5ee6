# Measurements of the layout netlists

include tools/netsim.mk

MEASURE_DIR ?= $(BUILD)/measure

# Views, sign-off results and netlist benches that the measurements read,
# the frozen levels' unless an ECO's make call names its own
MEASURE_TILE_VIEWS ?= $(TILE_VIEWS)
MEASURE_TILE_LEF ?= $(TILE_LEF)
MEASURE_TILE_REPORT ?= $(BUILD)/olt_tile/signoff/report.json
MEASURE_SIGNOFF_CONFIGS ?= signoff/olt_tile.toml signoff/olt_top.toml
MEASURE_LIMITS_tile ?= signoff/olt_tile.limits.toml
MEASURE_LIMITS_top ?= signoff/olt_top.limits.toml
MEASURE_TESTS ?= tests/netlist
MEASURE_TB ?= tb

# Inputs of each level: the final layout where it exists, else the placed
# one. Set MEASURE_TILE_STAGE=3_4_place to measure the placed tile.
ifndef MEASURE_TILE_STAGE
MEASURE_TILE_STAGE := $(if $(wildcard $(TILE_DIR)/final/olt_tile.v),final/olt_tile,3_4_place)
endif
ifndef MEASURE_TOP_STAGE
MEASURE_TOP_STAGE := $(if $(wildcard $(TOP_DIR)/final/olt_top.v),final/olt_top,3_4_place)
endif
MEASURE_TILE_NETLIST ?= $(TILE_DIR)/$(MEASURE_TILE_STAGE).v
MEASURE_TOP_NETLIST ?= $(TOP_DIR)/$(MEASURE_TOP_STAGE).v
MEASURE_TILE_DEF ?= $(TILE_DIR)/$(MEASURE_TILE_STAGE).def
MEASURE_TOP_DEF ?= $(TOP_DIR)/$(MEASURE_TOP_STAGE).def
MEASURE_TILE_ODB ?= $(TILE_DIR)/$(MEASURE_TILE_STAGE).odb
MEASURE_TOP_ODB ?= $(TOP_DIR)/$(MEASURE_TOP_STAGE).odb
MEASURE_NETLISTS = $(MEASURE_TILE_NETLIST) $(MEASURE_TOP_NETLIST)
export MEASURE_TILE_STAGE MEASURE_TOP_STAGE

# Clocks are propagated once both levels have their trees
MEASURE_CLOCK_TREE ?= $(if $(and $(filter final/%,$(MEASURE_TILE_STAGE)),$(filter final/%,$(MEASURE_TOP_STAGE))),1,0)

# Parasitics of each level and corner: routed SPEF where given, else
# estimated from the placement
MEASURE_CORNERS := slow fast typ
ESTIMATE_DIR := $(MEASURE_DIR)/spef
ESTIMATE_TILE := $(ESTIMATE_DIR)/olt_tile_$(notdir $(MEASURE_TILE_STAGE)).spef
ESTIMATE_TOP := $(ESTIMATE_DIR)/olt_top_$(notdir $(MEASURE_TOP_STAGE)).spef
$(foreach corner,$(MEASURE_CORNERS),$(eval MEASURE_TILE_SPEF_$(corner) ?= $(ESTIMATE_TILE)))
$(foreach corner,$(MEASURE_CORNERS),$(eval MEASURE_TOP_SPEF_$(corner) ?= $(ESTIMATE_TOP)))

# Build the estimates only where a measurement reads them. Sign-off passes
# its own parasitics of every corner, and then none is built.
ESTIMATES_READ := $(filter $(ESTIMATE_TILE) $(ESTIMATE_TOP),\
	$(foreach corner,$(MEASURE_CORNERS),$(MEASURE_TILE_SPEF_$(corner)) $(MEASURE_TOP_SPEF_$(corner))))
MEASURE_SPEF_NEEDED := $(if $(ESTIMATES_READ),measure-spef)

# Timing views of each corner
sram_libs = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_$(1).lib)
MEASURE_LIBS_slow := $(SLOW_LIB) $(call sram_libs,slow_1p08V_125C)
MEASURE_LIBS_fast := $(FAST_LIB) $(call sram_libs,fast_1p32V_m55C)
MEASURE_LIBS_typ := $(TYP_LIB) $(call sram_libs,typ_1p20V_25C)

# Fail unless every file named exists
define measure_need
for file in $(1); do \
	test -f $$file || { echo "measure: FAIL, $$file is missing; make place-tile or place-top writes the placed one"; exit 1; }; \
done
endef

# A testbench run passes when its last verdict is BENCH PASS and no check failed
define bench_passed
grep -q '^BENCH PASS' $(1) && ! grep -q '^BENCH FAIL' $(1) || { echo "$(2): FAIL, the testbench failed, see $(1)"; exit 1; }
endef

.PHONY: measure measure-spef power reset-x scan-shift scan-shift-tile scan-shift-top flat-timing utilization

# Each run takes up to four threads, so the measurements go one at a time
.NOTPARALLEL: power scan-shift

# Every measurement, each run even when another fails
MEASUREMENTS := power reset-x scan-shift flat-timing utilization area

measure:
	@failed=""; \
	for target in $(MEASUREMENTS); do \
		echo "measure: $$target"; \
		$(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	count=$$(echo $$failed | wc -w); \
	echo "measure: netlists $(MEASURE_TILE_NETLIST) and $(MEASURE_TOP_NETLIST)"; \
	echo "measure: $$(( $(words $(MEASUREMENTS)) - count )) passed, $$count failed"; \
	test -z "$$failed" || { echo "measure: failed:$$failed"; exit 1; }

# Estimated parasitics of each level. Each file is written aside and moved
# into place, because another measurement may be reading the last one.
measure-spef:
	@$(call measure_need,$(MEASURE_TILE_ODB) $(MEASURE_TOP_ODB) $(MEASURE_TILE_VIEWS)/olt_tile_typ.lib)
	@mkdir -p $(ESTIMATE_DIR)
	part=$(ESTIMATE_TILE).$$$$; MEASURE_LIBS="$(MEASURE_LIBS_typ)" MEASURE_ODB=$(MEASURE_TILE_ODB) MEASURE_SPEF=$$part \
	$(MEASURE_PNR) scripts/estimate_spef.tcl > $(ESTIMATE_TILE).log 2>&1 && mv $$part $(ESTIMATE_TILE) \
	|| { tail -20 $(ESTIMATE_TILE).log; exit 1; }
	part=$(ESTIMATE_TOP).$$$$; MEASURE_LIBS="$(MEASURE_LIBS_typ) $(MEASURE_TILE_VIEWS)/olt_tile_typ.lib" MEASURE_ODB=$(MEASURE_TOP_ODB) \
	MEASURE_SPEF=$$part $(MEASURE_PNR) scripts/estimate_spef.tcl > $(ESTIMATE_TOP).log 2>&1 && mv $$part $(ESTIMATE_TOP) \
	|| { tail -20 $(ESTIMATE_TOP).log; exit 1; }
	@grep -h '^estimate:' $(ESTIMATE_TILE).log $(ESTIMATE_TOP).log

# Power at the typical corner over a steady window of each run. Two runs
# with records take two whole epochs from their second boundary, when every
# enabled channel has run a full epoch and the records of the one before are
# being collected. The idle run makes no boundary and takes its whole traffic.
POWER_DIR := $(MEASURE_DIR)/power
POWER_RUNS := idle two_channel workload
POWER_WINDOW_idle := traffic_start traffic_end
POWER_WINDOW_two_channel := boundary2 boundary4
POWER_WINDOW_workload := boundary2 boundary4
POWER_IDLE_LIMIT := 15
POWER_TWO_LIMIT := 45

# Full load is held to release 1.1's figure (run 19), which is shown beside
POWER_FULL_LIMIT_MW := 38.67
POWER_REFERENCE := release 1.1
POWER_REFERENCE_MW := 38.67

# Supply current at every corner for full load and idle, the integrator's
# figures
POWER_CORNER_RUNS := workload idle
empty :=
space := $(empty) $(empty)
comma := ,
POWER_VOLTS_typ := 1.2
POWER_VOLTS_slow := 1.08
POWER_VOLTS_fast := 1.32

# Once sign-off has judged the final layout, its figures are held to this run
ifeq ($(MEASURE_TILE_STAGE),final/olt_tile)
POWER_SIGNOFF_ARGS = --tile-signoff $(MEASURE_TILE_REPORT) --window $(POWER_DIR)/workload.window \
	$(foreach config,$(MEASURE_SIGNOFF_CONFIGS),--signoff-config $(config))
endif

power: $(POWER_RUNS:%=power-%)
	$(PYTHON) scripts/power.py summary $(foreach run,$(POWER_RUNS),--run $(run)=$(POWER_DIR)/$(run)) \
		--idle-limit $(POWER_IDLE_LIMIT) --two-limit $(POWER_TWO_LIMIT) \
		--full-limit-mw $(POWER_FULL_LIMIT_MW) --reference "$(POWER_REFERENCE)" --reference-mw $(POWER_REFERENCE_MW) \
		$(foreach corner,$(MEASURE_CORNERS),--corner $(corner)=$(POWER_VOLTS_$(corner)):$(subst $(space),$(comma),$(POWER_CORNER_RUNS))) \
		$(POWER_SIGNOFF_ARGS) | tee $(POWER_DIR)/summary.log

$(POWER_RUNS:%=power-%): power-%: $(MEASURE_SPEF_NEEDED)
	@$(call measure_need,$(MEASURE_NETLISTS))
	@mkdir -p $(POWER_DIR)
	@echo "power: $*, finding the window on $(MEASURE_NETLISTS)"
	@$(call netsim,$(MEASURE_NETLISTS) $(SIM_BENCH_FILES) $(MEASURE_TESTS)/power_window.sv $(MEASURE_TB)/gate_watch.sv $(MEASURE_TESTS)/gate_probe.sv,olt_tb power_window,\
		+test=$* +period_ns=$(SIM_PERIOD_NS)) > $(POWER_DIR)/$*.marks.log 2>&1 || true
	@$(call bench_passed,$(POWER_DIR)/$*.marks.log,power)
	@grep '^window:' $(POWER_DIR)/$*.marks.log
	$(PYTHON) scripts/power.py window --log $(POWER_DIR)/$*.marks.log --start $(word 1,$(POWER_WINDOW_$*)) \
		--end $(word 2,$(POWER_WINDOW_$*)) --out $(POWER_DIR)/$*.window
	@echo "power: $*, dumping the window"
	@read start end < $(POWER_DIR)/$*.window; \
	$(call netsim,$(MEASURE_NETLISTS) $(SIM_BENCH_FILES) $(MEASURE_TESTS)/power_window.sv $(MEASURE_TB)/gate_watch.sv $(MEASURE_TESTS)/gate_probe.sv,olt_tb power_window,\
		+test=$* +period_ns=$(SIM_PERIOD_NS) +vcd_file=$(POWER_DIR)/$*.vcd +vcd_from_ps=$$start +vcd_to_ps=$$end) \
		> $(POWER_DIR)/$*.dump.log 2>&1 || true
	@$(call bench_passed,$(POWER_DIR)/$*.dump.log,power)
	@echo "power: $*, reading the activity at the typical corner"
	@read start end < $(POWER_DIR)/$*.window; \
	POWER_LIBS="$(MEASURE_LIBS_typ)" POWER_TILE_NETLIST=$(MEASURE_TILE_NETLIST) POWER_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	POWER_SDC=$(TOP_SDC) SIGNOFF_MODE=func POWER_CLOCK_TREE=$(MEASURE_CLOCK_TREE) \
	POWER_TOP_SPEF=$(MEASURE_TOP_SPEF_typ) POWER_TILE_SPEF=$(MEASURE_TILE_SPEF_typ) \
	POWER_VCD=$(POWER_DIR)/$*.vcd POWER_SCOPE=olt_tb/dut POWER_FROM=$$start POWER_TO=$$end \
	POWER_MACROS='RM_IHPSG13_*' POWER_REPORT=$(POWER_DIR)/$* \
	$(MEASURE_PNR) scripts/power.tcl > $(POWER_DIR)/$*.power.log 2>&1 || { tail -20 $(POWER_DIR)/$*.power.log; exit 1; }
	@grep '^power:' $(POWER_DIR)/$*.power.log
	@for corner in $(if $(filter $*,$(POWER_CORNER_RUNS)),slow fast); do \
		echo "power: $*, reading the activity at the $$corner corner"; \
		read start end < $(POWER_DIR)/$*.window; \
		libs="$(MEASURE_LIBS_slow)"; top_spef=$(MEASURE_TOP_SPEF_slow); tile_spef=$(MEASURE_TILE_SPEF_slow); \
		if [ $$corner = fast ]; then libs="$(MEASURE_LIBS_fast)"; top_spef=$(MEASURE_TOP_SPEF_fast); tile_spef=$(MEASURE_TILE_SPEF_fast); fi; \
		POWER_LIBS="$$libs" POWER_TILE_NETLIST=$(MEASURE_TILE_NETLIST) POWER_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
		POWER_SDC=$(TOP_SDC) SIGNOFF_MODE=func POWER_CLOCK_TREE=$(MEASURE_CLOCK_TREE) \
		POWER_TOP_SPEF=$$top_spef POWER_TILE_SPEF=$$tile_spef \
		POWER_VCD=$(POWER_DIR)/$*.vcd POWER_SCOPE=olt_tb/dut POWER_FROM=$$start POWER_TO=$$end \
		POWER_MACROS='RM_IHPSG13_*' POWER_REPORT=$(POWER_DIR)/$*_$$corner POWER_CELLS=0 \
		$(MEASURE_PNR) scripts/power.tcl > $(POWER_DIR)/$*_$$corner.power.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$*_$$corner.power.log; exit 1; }; \
	done
	@rm -f $(POWER_DIR)/$*.vcd

# Reset from X: the top netlist with its tiles
reset-x:
	@$(call measure_need,$(MEASURE_NETLISTS))
	@mkdir -p $(MEASURE_DIR)
	@echo "reset_x: $(MEASURE_NETLISTS)"
	$(call netsim,$(MEASURE_NETLISTS) $(MEASURE_TESTS)/reset_x_tb.sv,reset_x_tb) 2>&1 | tee $(MEASURE_DIR)/reset_x.log
	@grep -q '^reset_x: PASS' $(MEASURE_DIR)/reset_x.log || { echo "reset_x: FAIL, no pass verdict"; exit 1; }

# Scan shift through every chain, the tile alone and the top with its tiles
SCAN_DIR := $(MEASURE_DIR)/scan

scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile:
	@$(call measure_need,$(MEASURE_TILE_NETLIST))
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) $(MEASURE_TESTS)/scan_chains.py --netlist $(MEASURE_TILE_NETLIST) --top olt_tile --chains 2 \
		--out $(SCAN_DIR)/tile.chains
	$(call netsim,$(MEASURE_TILE_NETLIST) $(MEASURE_TESTS)/scan_shift_tb.sv,scan_shift_tile_tb,$$(cat $(SCAN_DIR)/tile.chains)) \
		2>&1 | tee $(SCAN_DIR)/tile.log
	@grep -q '^scan: PASS' $(SCAN_DIR)/tile.log || { echo "scan: FAIL, no pass verdict for the tile"; exit 1; }

scan-shift-top:
	@$(call measure_need,$(MEASURE_NETLISTS))
	@mkdir -p $(SCAN_DIR)
	$(PYTHON) $(MEASURE_TESTS)/scan_chains.py $(foreach netlist,$(MEASURE_NETLISTS),--netlist $(netlist)) --top olt_top \
		--chains $$(( 2 * $(NUM_TILES) + 3 )) --out $(SCAN_DIR)/top.chains
	$(call netsim,$(MEASURE_NETLISTS) $(MEASURE_TESTS)/scan_shift_tb.sv,scan_shift_top_tb,$$(cat $(SCAN_DIR)/top.chains)) \
		2>&1 | tee $(SCAN_DIR)/top.log
	@grep -q '^scan: PASS' $(SCAN_DIR)/top.log || { echo "scan: FAIL, no pass verdict for the top"; exit 1; }

# Flat timing of the top with its tiles, at each corner and mode
FLAT_DIR := $(MEASURE_DIR)/flat_timing
# The register port's crossing into the read data, which bounded release
# 1.2's top, is reported on its own
FLAT_PATHS := u_reg_port.held_we*>u_reg_block.acc_rdata[10]*
FLAT_RUNS := slow-func slow-shift fast-func fast-shift

flat-timing: $(MEASURE_SPEF_NEEDED)
	@failed=0; \
	for run in $(FLAT_RUNS); do \
		$(MAKE) --no-print-directory flat-timing-$$run || failed=$$((failed + 1)); \
	done; \
	echo "flat_timing: $$(( $(words $(FLAT_RUNS)) - failed )) passed, $$failed failed"; \
	test $$failed -eq 0

$(FLAT_RUNS:%=flat-timing-%): flat-timing-%:
	@$(call measure_need,$(MEASURE_NETLISTS))
	@mkdir -p $(FLAT_DIR)
	FLAT_CORNER=$(word 1,$(subst -, ,$*)) SIGNOFF_MODE=$(word 2,$(subst -, ,$*)) \
	FLAT_LIBS="$(MEASURE_LIBS_$(word 1,$(subst -, ,$*)))" FLAT_SDC=$(TOP_SDC) FLAT_CLOCK_TREE=$(MEASURE_CLOCK_TREE) \
	FLAT_TILE_NETLIST=$(MEASURE_TILE_NETLIST) FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	FLAT_TOP_SPEF=$(MEASURE_TOP_SPEF_$(word 1,$(subst -, ,$*))) FLAT_TILE_SPEF=$(MEASURE_TILE_SPEF_$(word 1,$(subst -, ,$*))) \
	FLAT_REPORT=$(FLAT_DIR)/$*.rpt FLAT_PATHS="$(FLAT_PATHS)" \
	$(MEASURE_PNR) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/$*.log | grep -v '^read \|^wrote '

# Utilization of each level's final layout, with the floorplan checks in
# their final-layout form, whose other findings count too. The specification
# sizes each level at its utilization, so a layout well under the target
# misses it as much as one over it.
UTILIZATION_BAND := 2

utilization:
	@$(call measure_need,$(MEASURE_TILE_DEF) $(MEASURE_TOP_DEF) $(MEASURE_TILE_LEF))
	@mkdir -p $(MEASURE_DIR)
	rm -f $(MEASURE_DIR)/utilization_*.failed
	@echo "utilization: tile from $(MEASURE_TILE_DEF)"
	$(PYTHON) scripts/check_floorplan.py --def $(MEASURE_TILE_DEF) --lef $(TECH_LEF) --lef $(CELL_LEF) \
		--utilization $(TILE_UTILIZATION) --growth 0 --pin-edge south \
		--chains 2 --max-layer $(TILE_MAX_LAYER) --limits $(MEASURE_LIMITS_tile) \
		> $(MEASURE_DIR)/utilization_tile.log 2>&1 || touch $(MEASURE_DIR)/utilization_tile.failed
	@echo "utilization: top from $(MEASURE_TOP_DEF)"
	$(PYTHON) scripts/check_floorplan_top.py --def $(MEASURE_TOP_DEF) \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(MEASURE_TILE_LEF),--lef $(lef)) --tile olt_tile \
		--utilization $(TOP_UTILIZATION) --utilization-floor $(TOP_UTILIZATION_FLOOR) --final-band $(UTILIZATION_BAND) \
		$(foreach rule,$(TOP_PIN_EDGES),--pin-edge '$(rule)') --corner-reach $(TOP_CORNER_REACH) \
		--max-channel $(TOP_MAX_CHANNEL) --max-layer $(TOP_MAX_LAYER) \
		--layer-adjustments "$(TOP_LAYER_ADJUSTMENTS)" --limits $(MEASURE_LIMITS_top) \
		> $(MEASURE_DIR)/utilization_top.log 2>&1 || touch $(MEASURE_DIR)/utilization_top.failed
	@failed=0; \
	for level in tile top; do \
		log=$(MEASURE_DIR)/utilization_$$level.log; \
		cat $$log; \
		if [ -f $(MEASURE_DIR)/utilization_$$level.failed ]; then echo "utilization: FAIL, the $$level floorplan check failed"; failed=1; fi; \
		value=$$(sed -n 's/^check_floorplan[_top]*: utilization \([0-9.]*\)%.*/\1/p' $$log); \
		target=$$(test $$level = tile && echo $(TILE_UTILIZATION) || echo $(TOP_UTILIZATION)); \
		if [ -z "$$value" ]; then echo "utilization: FAIL, the $$level check gave no utilization"; failed=1; continue; fi; \
		echo "FIGURE utilization_$$level $$value"; \
		if awk -v value=$$value -v target=$$target -v band=$(UTILIZATION_BAND) 'BEGIN { exit !(value >= target - band && value <= target + band) }'; then \
			echo "utilization: $$level $$value% meets the $$target% target within $(UTILIZATION_BAND) points"; \
		else \
			echo "utilization: FAIL, $$level $$value% misses the $$target% target by more than $(UTILIZATION_BAND) points"; failed=1; \
		fi; \
	done; \
	test $$failed -eq 0

# The tile's placed standard-cell area by class, unit and origin, beside
# release 1.1's (run 19, written by scripts/area_breakdown.py --json from its
# final DEF). Release 1.2 holds the tile to 10% under release 1.1's 361,342 um2.
TILE_AREA_LIMIT := 325000
TILE_AREA_REFERENCE := runs/19_release_1_1_tile_area.json

area:
	@$(call measure_need,$(MEASURE_TILE_DEF) $(TILE_AREA_REFERENCE))
	@mkdir -p $(MEASURE_DIR)
	$(PYTHON) scripts/area_breakdown.py --def $(MEASURE_TILE_DEF) --liberty $(TYP_LIB) \
		--reference $(TILE_AREA_REFERENCE) --max-area $(TILE_AREA_LIMIT) --json $(MEASURE_DIR)/tile_area.json \
		2>&1 | tee $(MEASURE_DIR)/tile_area.log

# Internal power of scan flop groups by hand from the kit's Liberty, against
# sign-off's and make power's figures for the same flops. It reads sign-off's
# activity, port loads and per-instance power of the tile and make power's
# per-cell report, so it runs after make signoff.
FLOP_POWER_DIR := $(MEASURE_DIR)/flop_power
FLOP_POWER_GROUPS := 'upcoming=u_code_gen.u_secondary_*.upcoming*' \
	'accumulator_low=u_correlators.g_correlator[8].u_correlator.low_*' \
	'accumulator_high=u_correlators.g_correlator[0].u_correlator.high_i[*]*' \
	'sample=u_input.sample_*' 'tile=*'

flop-power:
	@$(call measure_need,$(TILE_FINAL)/olt_tile.def $(TILE_SIGNOFF)/activity/activity.tcl $(TILE_SIGNOFF)/power/instances.tsv $(POWER_DIR)/workload_cells.json)
	@mkdir -p $(FLOP_POWER_DIR)
	FLOP_LIBS=$(TYP_LIB) FLOP_LEFS="$(TECH_LEF) $(CELL_LEF)" FLOP_DEF=$(TILE_FINAL)/olt_tile.def \
	FLOP_SPEF=$(TILE_SIGNOFF)/parasitics/typ_1p20V_25C.spef FLOP_PORTS=$(TILE_SIGNOFF)/power/ports.sdc \
	FLOP_ACTIVITY=$(TILE_SIGNOFF)/activity/activity.tcl FLOP_TABLE=$(FLOP_POWER_DIR)/flops.tsv \
	$(MEASURE_PNR) scripts/flop_power_table.tcl 2>&1 | tee $(FLOP_POWER_DIR)/table.log | grep '^flop_power:'
	$(PYTHON) scripts/flop_clock_power.py --liberty $(TYP_LIB) --activity $(TILE_SIGNOFF)/activity/activity.tcl \
		--flops $(FLOP_POWER_DIR)/flops.tsv --config signoff/olt_tile.toml \
		$(foreach group,$(FLOP_POWER_GROUPS),--group $(group)) \
		--compare sign-off=$(TILE_SIGNOFF)/power/instances.tsv --make-power $(POWER_DIR)/workload_cells.json \
		2>&1 | tee $(FLOP_POWER_DIR)/hand.log

.PHONY: $(POWER_RUNS:%=power-%) $(FLAT_RUNS:%=flat-timing-%) area flop-power

# Timing exceptions of each mode, with the endpoints that each one covers
EXCEPTION_MODES := func shift

exceptions: $(EXCEPTION_MODES:%=exceptions-%)

$(EXCEPTION_MODES:%=exceptions-%): exceptions-%:
	@$(call measure_need,$(MEASURE_NETLISTS))
	@mkdir -p $(MEASURE_DIR)
	SIGNOFF_MODE=$* FLAT_LIBS="$(MEASURE_LIBS_slow)" FLAT_SDC=$(TOP_SDC) \
	FLAT_TILE_NETLIST=$(MEASURE_TILE_NETLIST) FLAT_TOP_NETLIST=$(MEASURE_TOP_NETLIST) \
	EXCEPTIONS_REPORT=$(MEASURE_DIR)/exceptions_$*.rpt \
	$(MEASURE_PNR) scripts/exceptions.tcl 2>&1 | tee $(MEASURE_DIR)/exceptions_$*.log | grep -v '^read \|^wrote '

.PHONY: exceptions $(EXCEPTION_MODES:%=exceptions-%)

# Antenna check of the top's GDS with the kit's deck, counting only real
# diodes as protection. The tile's abstract carries no antenna figures, so
# the router's check cannot see the nets across a tile's edge, and the kit's
# deck takes a tile pin's higher metal for protection. It takes half an hour
# or more, so it runs on its own, outside make measure.
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

ANTENNA_LEVELS := olt_top olt_tile
ANTENNA_SUFFIX ?=

$(ANTENNA_LEVELS:%=antenna-strict-%): antenna-strict-%:
	@mkdir -p $(MEASURE_DIR)
	@test -f $(BUILD)/$*$(ANTENNA_SUFFIX)/final/$*.gds || { echo "strict_antenna: FAIL, $(BUILD)/$*$(ANTENNA_SUFFIX)/final/$*.gds is missing"; exit 1; }
	$(PYTHON) scripts/strict_antenna.py --gds $(BUILD)/$*$(ANTENNA_SUFFIX)/final/$*.gds --top $* --kit-deck $(ANTENNA_DECK) \
		--work $(MEASURE_DIR)/antenna_$* 2>&1 | tee $(MEASURE_DIR)/antenna_$*.log

.PHONY: $(ANTENNA_LEVELS:%=antenna-strict-%)

PYTHON_EXE ?= python3

# The strict antenna check on a drawn case with one gate under a large
# Metal1 plate, which it must fail
antenna-strict-case:
	@mkdir -p $(MEASURE_DIR)/antenna_case
	$(PYTHON_EXE) tests/antenna/make_case.py $(MEASURE_DIR)/antenna_case/antenna_case.gds
	@if $(PYTHON) scripts/strict_antenna.py --gds $(MEASURE_DIR)/antenna_case/antenna_case.gds --top antenna_case \
		--kit-deck $(ANTENNA_DECK) --work $(MEASURE_DIR)/antenna_case; then \
		echo "strict_antenna: FAIL, the check passed a gate under 3,600 um2 of Metal1"; exit 1; \
	else echo "strict_antenna: the check fails the drawn case, as it must"; fi

.PHONY: antenna-strict-case
