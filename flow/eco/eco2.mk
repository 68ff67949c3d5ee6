# Second functional ECO on the routed release 1.3 layouts

# Patched sources
# The patch applies to a copy of the first ECO's patched sources. It changes
# the top's model feeder and the design's assertions. Assertions are not
# synthesized, so the tile's netlist is that of release 1.3: its level signs
# off release 1.3's tile layout against the patched RTL, and only the top is
# patched in layout.
ECO2_PATCH ?= eco/eco2.patch
ECO2_SRC := $(BUILD)/eco2

eco2-source: $(ECO2_SRC)/patched

$(ECO2_SRC)/patched: $(ECO2_PATCH) $(ECO1_SRC)/patched
	rm -rf $(ECO2_SRC).new
	mkdir -p $(ECO2_SRC).new/tests $(ECO2_SRC)
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO2_SRC).new/
	cp -r $(ECO1_SRC)/tests/netlist $(ECO2_SRC).new/tests/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO2_SRC).new < $(ECO2_PATCH)
	$(PYTHON) $(ECO2_SRC).new/model/test_model.py
	$(PYTHON) $(ECO2_SRC).new/model/make_cases.py --out $(ECO2_SRC).new/tests/cases
	rsync -rc --delete --exclude rtl.sum --exclude patched $(ECO2_SRC).new/ $(ECO2_SRC)/
	rm -rf $(ECO2_SRC).new
	cd $(ECO2_SRC) && find rtl -type f | sort | xargs sha256sum > rtl.sum.new
	if cmp -s $(ECO2_SRC)/rtl.sum.new $(ECO2_SRC)/rtl.sum; then rm $(ECO2_SRC)/rtl.sum.new; \
	else mv $(ECO2_SRC)/rtl.sum.new $(ECO2_SRC)/rtl.sum; fi
	touch $@

$(ECO2_SRC)/rtl.sum: $(ECO2_SRC)/patched
	@:

ECO2_RTL_COMMON = $(sort $(wildcard $(ECO2_SRC)/rtl/common/*.sv))
ECO2_RTL_TILE = $(sort $(wildcard $(ECO2_SRC)/rtl/tile/*.sv))
ECO2_RTL_TOP = $(sort $(wildcard $(ECO2_SRC)/rtl/top/*.sv))

# Synthesis of the patched top, as the frozen top is synthesized
TILE_ECO2_DIR := $(BUILD)/olt_tile_eco2
TOP_ECO2_DIR := $(BUILD)/olt_top_eco2
TOP_ECO2_NETLIST := $(TOP_ECO2_DIR)/synth/olt_top.v

synth-eco2: $(TOP_ECO2_NETLIST)

$(TOP_ECO2_NETLIST): $(ECO2_SRC)/rtl.sum constraints/olt_top.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/olt_top.sdc \
	SYNTH_SOURCES="$(ECO2_RTL_COMMON) $(ECO2_RTL_TILE) $(ECO2_RTL_TOP)" SYNTH_BLACKBOXES=olt_tile \
	MACRO_SLOW_LIBS="$(SRAM_SLOW_LIBS)" MACRO_LEFS="$(SRAM_LEFS)" \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: eco2-source synth-eco2

# Model memory inputs
# No register that drives the model memories' address, mask or data may have
# an asynchronous reset, so that a core reset keeps their contents. The check
# must pass its own good case and fail its bad ones, and fail the first ECO's
# synthesized top, whose feeder has such resets.
MODEL_MACRO := RM_IHPSG13_1P_256x64_c2_bm_bist
MACRO_RESETS = $(PYTHON) scripts/macro_input_resets.py --liberty $(SLOW_LIB) --master $(MODEL_MACRO)

macro-resets-eco2: $(TOP_ECO2_NETLIST)
	$(MACRO_RESETS) $<

macro-resets-eco2-final: $(TOP_ECO2_DIR)/final/olt_top.v
	$(MACRO_RESETS) $<

macro-resets-case: $(TOP_ECO1_NETLIST)
	$(PYTHON) tests/macro_resets_cases.py
	@status=0; $(MACRO_RESETS) $< || status=$$?; \
	if [ $$status = 1 ]; then echo "macro_resets_case: the first ECO's top failed, as it must"; \
	else echo "macro_resets_case: FAIL: the first ECO's top gave exit $$status, not the failure that its resets must give"; exit 1; fi

.PHONY: macro-resets-eco2 macro-resets-eco2-final macro-resets-case

# Patch of the top
# Registers that lose their reset get another cell suffix from synthesis, so
# the patched netlist takes the frozen names first. The checker lists the
# register pins whose next state or clear differs, and the patch copies their
# cones, and gives each cleared pin a tie cell of its own.
TOP_ECO2_PATCH := $(TOP_ECO2_DIR)/patch/patch.tcl
TOP_ECO2_NAMED := $(TOP_ECO2_DIR)/patch/named.v
TOP_ECO2_LIBS := $(SLOW_LIB) $(SRAM_SLOW_LIBS) $(TILE_ECO1_VIEWS)/olt_tile_slow.lib

$(TOP_ECO2_NAMED): $(TOP_ECO1_NETLIST) $(TOP_ECO2_NETLIST) scripts/eco_register_names.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/eco_register_names.py --base $(TOP_ECO1_NETLIST) --patched $(TOP_ECO2_NETLIST) \
		--out $@ --report $(@D)/renamed.txt

$(TOP_ECO2_DIR)/patch/changed.txt: $(TOP_ECO1_NETLIST) $(TOP_ECO2_NAMED) $(TILE_ECO1_VIEWS)/olt_tile_slow.lib tools/eco_points.py
	$(ECO_POINTS) --top olt_top $(foreach lib,$(TOP_ECO2_LIBS),--lib $(lib)) \
		--clock clk_core --clock clk_reg --base $(TOP_ECO1_NETLIST) --patched $(TOP_ECO2_NAMED) --work $(@D)/points --out $@

$(TOP_ECO2_PATCH): $(TOP_ECO2_DIR)/patch/changed.txt $(TOP_ECO1_FINAL)/olt_top.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --netlist $(TOP_ECO2_NAMED) --top olt_top $(foreach lib,$(TOP_ECO2_LIBS),--lib $(lib)) \
		--changed $< --layout $(TOP_ECO1_FINAL)/olt_top.v --prefix eco2 --seed eco2 --tcl $@ --solver $(ECO_SOLVER) \
		--summary $(@D)/summary.json

# Layout of the top's patch on the routed release 1.3 top, with the settings
# of the first ECO's top
TOP_ECO2_ENV = $(TOP_ENV) RESULTS_DIR=$(TOP_ECO2_DIR) ECO_LEVEL=top ECO_START=../olt_top_eco1/final/olt_top \
	ECO_PATCH=$(TOP_ECO2_PATCH) MACRO_LEFS="$(SRAM_LEFS) $(TILE_ECO1_LEF)" \
	MACRO_SLOW_LIBS="$(TOP_ECO1_MACRO_LIBS_slow)" MACRO_FAST_LIBS="$(TOP_ECO1_MACRO_LIBS_fast)" \
	HOLD_MARGIN=0.1 ANTENNA_MARGIN=10 $(TOP_REPAIR_MARGINS) ECO_SETUP_MARGIN=0.7 ROUTE_THREADS=8 $(ECO1_BUFFER)
TOP_ECO2_DEPS := $(TOP_ECO1_DEPS)

eco2-top: $(TOP_ECO2_DIR)/final/olt_top.gds

$(TOP_ECO2_DIR)/eco_1_patch.odb $(TOP_ECO2_DIR)/eco_1_patch.v &: $(TOP_ECO1_FINAL)/olt_top.odb $(TOP_ECO2_PATCH) flow/eco/patch.tcl $(TOP_ECO2_DEPS)
	@mkdir -p $(TOP_ECO2_DIR)/logs $(TOP_ECO2_DIR)/reports
	$(TOP_ECO2_ENV) $(PNR) flow/eco/patch.tcl 2>&1 | tee $(TOP_ECO2_DIR)/logs/eco_1_patch.log

$(TOP_ECO2_DIR)/5_4_eco.odb $(TOP_ECO2_DIR)/5_4_eco.spef &: $(TOP_ECO2_DIR)/eco_1_patch.odb flow/eco/route.tcl $(TOP_ECO2_DEPS)
	$(TOP_ECO2_ENV) ECO_OUT=5_4_eco $(PNR) flow/eco/route.tcl 2>&1 | tee $(TOP_ECO2_DIR)/logs/eco_2_route.log

TOP_ECO2_FINAL := $(TOP_ECO2_DIR)/final

$(TOP_ECO2_FINAL)/olt_top.odb $(TOP_ECO2_FINAL)/olt_top.def $(TOP_ECO2_FINAL)/olt_top.v &: $(TOP_ECO2_DIR)/5_4_eco.odb \
		flow/top/finish.tcl $(TOP_ECO2_DEPS)
	@mkdir -p $(TOP_ECO2_FINAL)
	$(TOP_ECO2_ENV) FINAL_DIR=$(TOP_ECO2_FINAL) $(PNR) flow/top/finish.tcl 2>&1 | tee $(TOP_ECO2_DIR)/logs/6_finish.log

# GDS, merged as the first ECO's
$(TOP_ECO2_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_ECO1_LEF)
	@mkdir -p $(TOP_ECO2_FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_ECO1_LEF) \
		--reference-dir $(TOP_ECO2_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map

$(TOP_ECO2_FINAL)/olt_top.gds: $(TOP_ECO2_FINAL)/olt_top.def $(TOP_ECO2_DIR)/klayout.lyt $(TOP_ECO1_GDS_CELLS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=olt_top -rd in_def=$< \
		-rd in_files="$(TOP_ECO1_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_ECO2_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_ECO2_DIR)/logs/6_gds.log

# Views of the patched top for the chip
TOP_ECO2_VIEWS := $(TOP_ECO2_DIR)/views
TOP_ECO2_VIEW_LIBS := $(foreach corner,slow fast typ,$(TOP_ECO2_VIEWS)/olt_top_$(corner).lib)

views-top-eco2: $(TOP_ECO2_VIEWS)/olt_top.lef $(TOP_ECO2_VIEW_LIBS)

$(TOP_ECO2_VIEWS)/olt_top.lef: $(TOP_ECO2_FINAL)/olt_top.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	$(TOP_ECO2_ENV) VIEW_SOURCE=$< VIEW_FILE=$@ $(PNR) flow/top/abstract.tcl 2>&1 | tee $(TOP_ECO2_DIR)/logs/views_lef.log

$(TOP_ECO2_VIEWS)/olt_top_%.lib: $(TOP_ECO2_FINAL)/olt_top.odb flow/top/timing_model.tcl $(TOP_ECO2_DEPS)
	@mkdir -p $(@D)
	$(TOP_ECO2_ENV) SDC_DRIVERS=0 VIEW_CORNER=$* VIEW_LIB=$(TILE_CORNER_LIB_$*) VIEW_MACRO_LIBS="$(TOP_ECO1_MACRO_LIBS_$*)" \
		VIEW_SOURCE=$< VIEW_FILE=$@ $(PNR) flow/top/timing_model.tcl 2>&1 | tee $(TOP_ECO2_DIR)/logs/views_$*.log

eco2-layouts: eco1-tile views-tile-eco1 eco2-top views-top-eco2

.PHONY: eco2-top views-top-eco2 eco2-layouts

# Removed cells in the top's frozen table, and a check of both levels'
# tables; the tile's is the first ECO's
eco2-frozen: $(TOP_ECO2_DIR)/5_4_eco.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --removed $(TOP_ECO2_DIR)/reports/eco_removed.txt --config signoff/olt_top_eco2.toml --write

eco2-frozen-check: $(TILE_ECO1_DIR)/5_3_fill.odb $(TOP_ECO2_DIR)/5_4_eco.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --removed $(TILE_ECO1_DIR)/reports/eco_removed.txt --config signoff/olt_tile_eco2.toml --check
	$(PYTHON) scripts/eco_frozen.py --removed $(TOP_ECO2_DIR)/reports/eco_removed.txt --config signoff/olt_top_eco2.toml --check

# Fail if the configurations' supply sources are not the grids' ones
eco2-power-sources-check: $(TOP_BASE_DIR)/2_2_pdn.def $(TILE_ECO1_DIR)/final/olt_tile.def $(TILE_ECO1_LEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --level top --def $(TOP_BASE_DIR)/2_2_pdn.def --check signoff/olt_top_eco2.toml
	$(PYTHON) scripts/power_sources.py --level tile --def $(TOP_BASE_DIR)/2_2_pdn.def --tile-def $(TILE_ECO1_DIR)/final/olt_tile.def \
		--tile-height $$(sed -n 's/^ *SIZE [0-9.]* BY \([0-9.]*\) ;/\1/p' $(TILE_ECO1_LEF) | head -1) --check signoff/olt_tile_eco2.toml

# Sign-off of the second ECO's levels and the measurements on their layouts.
# The top's run reads the tile's report.
TILE_ECO2_SIGNOFF := $(TILE_ECO2_DIR)/signoff
TOP_ECO2_SIGNOFF := $(TOP_ECO2_DIR)/signoff
ECO2_MEASURE_VARS = MEASURE_DIR=$(BUILD)/measure_eco2 MEASURE_TILE_STAGE=final/olt_tile MEASURE_TOP_STAGE=final/olt_top \
	MEASURE_TILE_NETLIST=$(TILE_ECO1_DIR)/final/olt_tile.v MEASURE_TOP_NETLIST=$(TOP_ECO2_FINAL)/olt_top.v \
	MEASURE_TILE_DEF=$(TILE_ECO1_DIR)/final/olt_tile.def MEASURE_TOP_DEF=$(TOP_ECO2_FINAL)/olt_top.def \
	MEASURE_TILE_ODB=$(TILE_ECO1_DIR)/final/olt_tile.odb MEASURE_TOP_ODB=$(TOP_ECO2_FINAL)/olt_top.odb \
	$(foreach corner,slow typ fast,MEASURE_TILE_SPEF_$(corner)=$(TILE_ECO2_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef \
		MEASURE_TOP_SPEF_$(corner)=$(TOP_ECO2_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef) \
	MEASURE_TILE_VIEWS=$(TILE_ECO1_VIEWS) MEASURE_TILE_LEF=$(TILE_ECO1_LEF) MEASURE_TILE_REPORT=$(TILE_ECO2_SIGNOFF)/report.json \
	MEASURE_SIGNOFF_CONFIGS="signoff/olt_tile_eco2.toml signoff/olt_top_eco2.toml" \
	MEASURE_LIMITS_tile=signoff/olt_tile_eco2.limits.toml MEASURE_LIMITS_top=signoff/olt_top_eco2.limits.toml \
	MEASURE_TESTS=$(ECO2_SRC)/tests/netlist MEASURE_TB=$(ECO2_SRC)/tb \
	SIM_BENCH_FILES="$(addprefix $(ECO2_SRC)/,$(SIM_BENCH_FILES))"

signoff-eco2: eco2-layouts
	$(MAKE) --no-print-directory eco2-frozen-check eco2-power-sources-check macro-resets-eco2-final
	$(SIGNOFF) run signoff/olt_tile_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(TILE_ECO2_SIGNOFF)
	$(SIGNOFF) run signoff/olt_top_eco2.toml -j 8 $(SIGNOFF_FLAGS) --out $(TOP_ECO2_SIGNOFF)
	$(MAKE) --no-print-directory measure $(ECO2_MEASURE_VARS)

# Hand-off views and the view check of the second ECO's levels
ECO2_HANDOFF_VARS = HANDOFF_DIR=$(BUILD)/handoff_eco2 HANDOFF_LAYOUTS=eco2-layouts \
	HANDOFF_TILE_FINAL=$(TILE_ECO1_DIR)/final HANDOFF_TOP_FINAL=$(TOP_ECO2_FINAL) \
	HANDOFF_TILE_LEF=$(TILE_ECO1_LEF) HANDOFF_TOP_LEF=$(TOP_ECO2_VIEWS)/olt_top.lef HANDOFF_TILE_SLOW_LIB=$(TILE_ECO1_VIEWS)/olt_tile_slow.lib \
	HANDOFF_TOP_ENV='MACRO_LEFS="$(SRAM_LEFS) $(TILE_ECO1_LEF)"' \
	TILE_SIGNOFF=$(TILE_ECO2_SIGNOFF) TOP_SIGNOFF=$(TOP_ECO2_SIGNOFF) \
	TILE_HANDOFF_VIEWS=$(TILE_ECO2_DIR)/views_signoff TOP_HANDOFF_VIEWS=$(TOP_ECO2_DIR)/views_signoff \
	VIEW_CHECK_DIR=$(BUILD)/view_check_eco2

handoff-eco2: eco2-layouts
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_VARS)

view-check-eco2: eco2-layouts
	$(MAKE) --no-print-directory view-check $(ECO2_HANDOFF_VARS)

# The strict antenna deck on the patched top's GDS; the tile's GDS is the
# first ECO's
antenna-strict-eco2:
	$(MAKE) --no-print-directory antenna-strict-olt_top MEASURE_DIR=$(BUILD)/measure_eco2 ANTENNA_SUFFIX=_eco2

.PHONY: eco2-frozen eco2-frozen-check eco2-power-sources-check signoff-eco2 handoff-eco2 view-check-eco2 \
	antenna-strict-eco2

# Picture of the patched top's placement for the run records, the new cells
# marked
runs/images/olt_top_eco2.png: $(TOP_ECO2_FINAL)/olt_top.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $< $(foreach lef,$(CELL_LEF) $(SRAM_LEFS) $(TILE_ECO1_LEF),--lef $(lef)) \
		--start-cells $(TOP_ECO2_DIR)/reports/eco_start_cells.txt --out $@

eco2-images: runs/images/olt_top_eco2.png

.PHONY: eco2-images
