# First functional ECO on the routed release 1.2 layouts

# The frozen levels' databases, named apart from TILE_DIR and TOP_DIR so
# that the measurements and the hand-off can be pointed at the ECO levels
TILE_BASE_DIR := $(BUILD)/olt_tile
TOP_BASE_DIR := $(BUILD)/olt_top
TILE_BASE_NETLIST := $(TILE_BASE_DIR)/synth/olt_tile.v
TOP_BASE_NETLIST := $(TOP_BASE_DIR)/synth/olt_top.v
TILE_BASE_FINAL := $(TILE_BASE_DIR)/final
TOP_BASE_FINAL := $(TOP_BASE_DIR)/final
TILE_BASE_SLOW_LIB := $(TILE_BASE_DIR)/views/olt_tile_slow.lib

# Patched sources
# The patch holds every RTL, model and testbench change of the ECO. It is
# applied to a copy of the frozen sources, and the copy's model writes the
# cases that the copy's testbench reads.
ECO1_PATCH ?= eco/eco1.patch
ECO1_SRC := $(BUILD)/eco1
ECO1_COPIED := rtl model tb tests/netlist

eco1-source: $(ECO1_SRC)/patched

# The copy is made aside and synchronized by content, and the RTL's checksum
# file changes only when the RTL does, so that a change of the model or the
# testbench alone synthesizes nothing again
$(ECO1_SRC)/patched: $(ECO1_PATCH) $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) $(wildcard model/*.py tb/*.sv tests/netlist/*)
	rm -rf $(ECO1_SRC).new
	mkdir -p $(ECO1_SRC).new/tests $(ECO1_SRC)
	cp -r rtl model tb $(ECO1_SRC).new/
	cp -r tests/netlist $(ECO1_SRC).new/tests/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO1_SRC).new < $(ECO1_PATCH)
	$(PYTHON) $(ECO1_SRC).new/model/test_model.py
	$(PYTHON) $(ECO1_SRC).new/model/make_cases.py --out $(ECO1_SRC).new/tests/cases
	rsync -rc --delete --exclude rtl.sum --exclude patched $(ECO1_SRC).new/ $(ECO1_SRC)/
	rm -rf $(ECO1_SRC).new
	cd $(ECO1_SRC) && find rtl -type f | sort | xargs sha256sum > rtl.sum.new
	if cmp -s $(ECO1_SRC)/rtl.sum.new $(ECO1_SRC)/rtl.sum; then rm $(ECO1_SRC)/rtl.sum.new; \
	else mv $(ECO1_SRC)/rtl.sum.new $(ECO1_SRC)/rtl.sum; fi
	touch $@

$(ECO1_SRC)/rtl.sum: $(ECO1_SRC)/patched
	@:

ECO1_RTL_COMMON = $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv))
ECO1_RTL_TILE = $(sort $(wildcard $(ECO1_SRC)/rtl/tile/*.sv))
ECO1_RTL_TOP = $(sort $(wildcard $(ECO1_SRC)/rtl/top/*.sv))

# Synthesis of the patched RTL, as the frozen levels are synthesized
TILE_ECO1_DIR := $(BUILD)/olt_tile_eco1
TOP_ECO1_DIR := $(BUILD)/olt_top_eco1
TILE_ECO1_NETLIST := $(TILE_ECO1_DIR)/synth/olt_tile.v
TOP_ECO1_NETLIST := $(TOP_ECO1_DIR)/synth/olt_top.v

synth-eco1: $(TILE_ECO1_NETLIST) $(TOP_ECO1_NETLIST)

$(TILE_ECO1_NETLIST): $(ECO1_SRC)/rtl.sum $(TILE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_tile SYNTH_OUT=$(@D) SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SOURCES="$(ECO1_RTL_COMMON) $(ECO1_RTL_TILE)" SYNTH_BLACKBOXES= MACRO_SLOW_LIBS= MACRO_LEFS= \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

$(TOP_ECO1_NETLIST): $(ECO1_SRC)/rtl.sum constraints/olt_top.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/olt_top.sdc \
	SYNTH_SOURCES="$(ECO1_RTL_COMMON) $(ECO1_RTL_TILE) $(ECO1_RTL_TOP)" SYNTH_BLACKBOXES=olt_tile \
	MACRO_SLOW_LIBS="$(SRAM_SLOW_LIBS)" MACRO_LEFS="$(SRAM_LEFS)" \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: eco1-source synth-eco1

# SMT solver of the patch's proofs that a reused net equals its cone
ECO_SOLVER ?= z3

# Patch of the tile
# The checker lists the register pins whose next state differs between the
# frozen and the patched netlists, and the patch copies their fan-in cones
# from the patched netlist.
TILE_ECO1_PATCH := $(TILE_ECO1_DIR)/patch/patch.tcl

$(TILE_ECO1_DIR)/patch/changed.txt: $(TILE_BASE_NETLIST) $(TILE_ECO1_NETLIST) tools/eco_points.py
	@mkdir -p $(@D)
	$(ECO_POINTS) --top olt_tile --lib $(SLOW_LIB) --clock clk_core --base $(TILE_BASE_NETLIST) \
		--patched $(TILE_ECO1_NETLIST) --work $(@D)/points --out $@

$(TILE_ECO1_PATCH): $(TILE_ECO1_DIR)/patch/changed.txt $(TILE_BASE_FINAL)/olt_tile.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --netlist $(TILE_ECO1_NETLIST) --top olt_tile --lib $(SLOW_LIB) \
		--changed $< --layout $(TILE_BASE_FINAL)/olt_tile.v --tcl $@ --solver $(ECO_SOLVER) --summary $(@D)/summary.json

# Layout of the tile's patch on the routed release 1.2 tile
TILE_ECO1_ENV = $(TILE_ENV) RESULTS_DIR=$(TILE_ECO1_DIR) ECO_LEVEL=tile ECO_START=../olt_tile/final/olt_tile \
	ECO_PATCH=$(TILE_ECO1_PATCH) HOLD_MARGIN=0.03 SLEW_MARGIN=0 CAP_MARGIN=0 ECO_SETUP_MARGIN=0.3 ROUTE_THREADS=8 $(ECO1_BUFFER)

eco1-tile: $(TILE_ECO1_DIR)/final/olt_tile.gds

$(TILE_ECO1_DIR)/eco_1_patch.odb $(TILE_ECO1_DIR)/eco_1_patch.v &: $(TILE_BASE_FINAL)/olt_tile.odb $(TILE_ECO1_PATCH) \
		flow/eco/patch.tcl flow/eco/eco.tcl flow/tile/corners.tcl $(PNR_HOOKS) $(TILE_FLOW_COMMON)
	@mkdir -p $(TILE_ECO1_DIR)/logs $(TILE_ECO1_DIR)/reports
	$(TILE_ECO1_ENV) $(PNR) flow/eco/patch.tcl 2>&1 | tee $(TILE_ECO1_DIR)/logs/eco_1_patch.log

# Prove the patched layout's netlist equal to the patched RTL before routing
$(TILE_ECO1_DIR)/equivalence/pass: $(TILE_ECO1_DIR)/eco_1_patch.v tools/equivalence.py
	$(EQUIVALENCE) --top olt_tile --lib $(SLOW_LIB) --netlist $< --stages $(TILE_ECO1_DIR)/synth/stages \
		--work $(TILE_ECO1_DIR)/equivalence --clock clk_core --hold scan_en=0 --remove-port scan_out \
		--sources $(ECO1_RTL_COMMON) $(ECO1_RTL_TILE)
	touch $@

$(TILE_ECO1_DIR)/5_3_fill.odb: $(TILE_ECO1_DIR)/eco_1_patch.odb $(TILE_ECO1_DIR)/equivalence/pass \
		flow/eco/route.tcl flow/eco/eco.tcl flow/tile/corners.tcl $(PNR_HOOKS) $(TILE_FLOW_COMMON)
	$(TILE_ECO1_ENV) ECO_OUT=5_3_fill $(PNR) flow/eco/route.tcl 2>&1 | tee $(TILE_ECO1_DIR)/logs/eco_2_route.log

$(TILE_ECO1_DIR)/final/olt_tile.odb $(TILE_ECO1_DIR)/final/olt_tile.def $(TILE_ECO1_DIR)/final/olt_tile.v &: \
		$(TILE_ECO1_DIR)/5_3_fill.odb flow/tile/finish.tcl $(TILE_FLOW_COMMON)
	$(TILE_ENV) RESULTS_DIR=$(TILE_ECO1_DIR) $(PNR) flow/tile/finish.tcl 2>&1 | tee $(TILE_ECO1_DIR)/logs/6_finish.log

$(TILE_ECO1_DIR)/final/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEF) --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map

$(TILE_ECO1_DIR)/final/olt_tile.gds: $(TILE_ECO1_DIR)/final/olt_tile.def $(TILE_ECO1_DIR)/final/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=olt_tile -rd in_def=$< -rd in_files=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
		-rd seal_file= -rd out_file=$@ -rd tech_file=$(TILE_ECO1_DIR)/final/klayout.lyt \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TILE_ECO1_DIR)/logs/6_gds.log

.PHONY: eco1-tile

# Views of the ECO tile for the top, written as the frozen tile's are
TILE_ECO1_VIEWS := $(TILE_ECO1_DIR)/views
TILE_ECO1_LEF := $(TILE_ECO1_VIEWS)/olt_tile.lef
TILE_ECO1_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_ECO1_VIEWS)/olt_tile_$(corner).lib)

views-tile-eco1: $(TILE_ECO1_LEF) $(TILE_ECO1_LIBS)

$(TILE_ECO1_LEF): $(TILE_ECO1_DIR)/final/olt_tile.odb flow/tile/abstract.tcl
	@mkdir -p $(@D)
	$(TILE_ENV) RESULTS_DIR=$(TILE_ECO1_DIR) VIEW_SOURCE=$< VIEW_FILE=$@ $(PNR) flow/tile/abstract.tcl 2>&1 | tee $(TILE_ECO1_DIR)/logs/views_lef.log

$(TILE_ECO1_VIEWS)/olt_tile_%.lib: $(TILE_ECO1_DIR)/final/olt_tile.odb flow/tile/timing_model.tcl $(PNR_HOOKS) $(TILE_FLOW_COMMON)
	@mkdir -p $(@D)
	$(TILE_ENV) RESULTS_DIR=$(TILE_ECO1_DIR) SDC_DRIVERS=0 VIEW_CORNER=$* VIEW_LIB=$(TILE_CORNER_LIB_$*) VIEW_SOURCE=$< VIEW_FILE=$@ \
	$(PNR) flow/tile/timing_model.tcl 2>&1 | tee $(TILE_ECO1_DIR)/logs/views_$*.log

.PHONY: views-tile-eco1

# Patch of the top, with the ECO tile's views in place of the frozen ones
TOP_ECO1_PATCH := $(TOP_ECO1_DIR)/patch/patch.tcl
TOP_ECO1_MACRO_LIBS_slow := $(SRAM_SLOW_LIBS) $(TILE_ECO1_VIEWS)/olt_tile_slow.lib
TOP_ECO1_MACRO_LIBS_fast := $(SRAM_FAST_LIBS) $(TILE_ECO1_VIEWS)/olt_tile_fast.lib
TOP_ECO1_MACRO_LIBS_typ := $(SRAM_TYP_LIBS) $(TILE_ECO1_VIEWS)/olt_tile_typ.lib

$(TOP_ECO1_DIR)/patch/changed.txt: $(TOP_BASE_NETLIST) $(TOP_ECO1_NETLIST) $(TILE_BASE_SLOW_LIB) tools/eco_points.py
	@mkdir -p $(@D)
	$(ECO_POINTS) --top olt_top $(foreach lib,$(SLOW_LIB) $(SRAM_SLOW_LIBS) $(TILE_BASE_SLOW_LIB),--lib $(lib)) \
		--clock clk_core --clock clk_reg --base $(TOP_BASE_NETLIST) --patched $(TOP_ECO1_NETLIST) --work $(@D)/points --out $@

$(TOP_ECO1_PATCH): $(TOP_ECO1_DIR)/patch/changed.txt $(TOP_BASE_FINAL)/olt_top.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py --netlist $(TOP_ECO1_NETLIST) --top olt_top \
		$(foreach lib,$(SLOW_LIB) $(SRAM_SLOW_LIBS) $(TILE_BASE_SLOW_LIB),--lib $(lib)) \
		--changed $< --layout $(TOP_BASE_FINAL)/olt_top.v --tcl $@ --solver $(ECO_SOLVER) --summary $(@D)/summary.json

# Layout of the top's patch on the routed release 1.2 top
# On the worst path into each patched register, a logic gate that drives
# over 0.5 ns or 60 fF on the flow's estimates gets a buffer at its output.
# Sign-off's extraction reads these long wires about a third heavier.
ECO1_BUFFER = ECO_BUFFER_SLEW=0.5 ECO_BUFFER_CAP=0.060 ECO_BUFFER_CELL=sg13g2_buf_4

# Release 1.2's worst setup path crosses from the register port's held write
# bit to the read data register, and on it two weak gates drive long wires
# from the east edge at slews of up to 1.5 ns, so the top's ECO treats that
# path as well
TOP_ECO1_BUFFER = $(ECO1_BUFFER) ECO_BUFFER_FROM="u_reg_port.held_we*" ECO_BUFFER_TO="u_reg_block.acc_rdata*"
TOP_ECO1_ENV = $(TOP_ENV) RESULTS_DIR=$(TOP_ECO1_DIR) ECO_LEVEL=top ECO_START=../olt_top/final/olt_top \
	ECO_PATCH=$(TOP_ECO1_PATCH) MACRO_LEFS="$(SRAM_LEFS) $(TILE_ECO1_LEF)" \
	MACRO_SLOW_LIBS="$(TOP_ECO1_MACRO_LIBS_slow)" MACRO_FAST_LIBS="$(TOP_ECO1_MACRO_LIBS_fast)" \
	HOLD_MARGIN=0.1 ANTENNA_MARGIN=10 $(TOP_REPAIR_MARGINS) ECO_SETUP_MARGIN=0.7 ROUTE_THREADS=8 $(TOP_ECO1_BUFFER)
TOP_ECO1_DEPS := flow/eco/eco.tcl flow/top/corners.tcl flow/top/checks.tcl $(PNR_HOOKS) $(TILE_ECO1_LEF) $(TILE_ECO1_LIBS) \
	$(wildcard flow/common/*.tcl) $(TOP_SDC)

eco1-top: $(TOP_ECO1_DIR)/final/olt_top.gds

$(TOP_ECO1_DIR)/eco_1_patch.odb $(TOP_ECO1_DIR)/eco_1_patch.v &: $(TOP_BASE_FINAL)/olt_top.odb $(TOP_ECO1_PATCH) flow/eco/patch.tcl $(TOP_ECO1_DEPS)
	@mkdir -p $(TOP_ECO1_DIR)/logs $(TOP_ECO1_DIR)/reports
	$(TOP_ECO1_ENV) $(PNR) flow/eco/patch.tcl 2>&1 | tee $(TOP_ECO1_DIR)/logs/eco_1_patch.log

$(TOP_ECO1_DIR)/5_4_eco.odb $(TOP_ECO1_DIR)/5_4_eco.spef &: $(TOP_ECO1_DIR)/eco_1_patch.odb flow/eco/route.tcl $(TOP_ECO1_DEPS)
	$(TOP_ECO1_ENV) ECO_OUT=5_4_eco $(PNR) flow/eco/route.tcl 2>&1 | tee $(TOP_ECO1_DIR)/logs/eco_2_route.log

TOP_ECO1_FINAL := $(TOP_ECO1_DIR)/final

$(TOP_ECO1_FINAL)/olt_top.odb $(TOP_ECO1_FINAL)/olt_top.def $(TOP_ECO1_FINAL)/olt_top.v &: $(TOP_ECO1_DIR)/5_4_eco.odb \
		flow/top/finish.tcl $(TOP_ECO1_DEPS)
	@mkdir -p $(TOP_ECO1_FINAL)
	$(TOP_ECO1_ENV) FINAL_DIR=$(TOP_ECO1_FINAL) $(PNR) flow/top/finish.tcl 2>&1 | tee $(TOP_ECO1_DIR)/logs/6_finish.log

# GDS, merged from the kit's cells and SRAMs and the ECO tile's GDS
TOP_ECO1_GDS_CELLS := $(filter-out %/olt_tile.gds,$(TOP_GDS_CELLS)) $(TILE_ECO1_DIR)/final/olt_tile.gds

$(TOP_ECO1_DIR)/klayout.lyt: $(PLATFORM_DIR)/sg13g2.lyt $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_ECO1_LEF)
	@mkdir -p $(TOP_ECO1_FINAL)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_ECO1_LEF) \
		--reference-dir $(TOP_ECO1_FINAL) --map-files $(PLATFORM_DIR)/sg13g2.map

$(TOP_ECO1_FINAL)/olt_top.gds: $(TOP_ECO1_FINAL)/olt_top.def $(TOP_ECO1_DIR)/klayout.lyt $(TOP_ECO1_GDS_CELLS)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=olt_top -rd in_def=$< \
		-rd in_files="$(TOP_ECO1_GDS_CELLS)" -rd seal_file= -rd out_file=$@ \
		-rd tech_file=$(TOP_ECO1_DIR)/klayout.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(TOP_ECO1_DIR)/logs/6_gds.log

# Views of the ECO top for the chip
TOP_ECO1_VIEWS := $(TOP_ECO1_DIR)/views
TOP_ECO1_VIEW_LIBS := $(foreach corner,slow fast typ,$(TOP_ECO1_VIEWS)/olt_top_$(corner).lib)

views-top-eco1: $(TOP_ECO1_VIEWS)/olt_top.lef $(TOP_ECO1_VIEW_LIBS)

$(TOP_ECO1_VIEWS)/olt_top.lef: $(TOP_ECO1_FINAL)/olt_top.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	$(TOP_ECO1_ENV) VIEW_SOURCE=$< VIEW_FILE=$@ $(PNR) flow/top/abstract.tcl 2>&1 | tee $(TOP_ECO1_DIR)/logs/views_lef.log

$(TOP_ECO1_VIEWS)/olt_top_%.lib: $(TOP_ECO1_FINAL)/olt_top.odb flow/top/timing_model.tcl $(TOP_ECO1_DEPS)
	@mkdir -p $(@D)
	$(TOP_ECO1_ENV) SDC_DRIVERS=0 VIEW_CORNER=$* VIEW_LIB=$(TILE_CORNER_LIB_$*) VIEW_MACRO_LIBS="$(TOP_ECO1_MACRO_LIBS_$*)" \
		VIEW_SOURCE=$< VIEW_FILE=$@ $(PNR) flow/top/timing_model.tcl 2>&1 | tee $(TOP_ECO1_DIR)/logs/views_$*.log

eco1-layouts: eco1-tile views-tile-eco1 eco1-top views-top-eco1

.PHONY: eco1-top views-top-eco1 eco1-layouts

# Removed cells in the ECO levels' frozen tables
eco1-frozen: $(TILE_ECO1_DIR)/5_3_fill.odb $(TOP_ECO1_DIR)/5_4_eco.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --removed $(TILE_ECO1_DIR)/reports/eco_removed.txt --config signoff/olt_tile_eco1.toml --write
	$(PYTHON) scripts/eco_frozen.py --removed $(TOP_ECO1_DIR)/reports/eco_removed.txt --config signoff/olt_top_eco1.toml --write

eco1-frozen-check: $(TILE_ECO1_DIR)/5_3_fill.odb $(TOP_ECO1_DIR)/5_4_eco.odb scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py --removed $(TILE_ECO1_DIR)/reports/eco_removed.txt --config signoff/olt_tile_eco1.toml --check
	$(PYTHON) scripts/eco_frozen.py --removed $(TOP_ECO1_DIR)/reports/eco_removed.txt --config signoff/olt_top_eco1.toml --check

# Fail if the ECO configurations' supply sources are not the grids' ones
eco1-power-sources-check: $(TOP_BASE_DIR)/2_2_pdn.def $(TILE_ECO1_DIR)/final/olt_tile.def $(TILE_ECO1_LEF) scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py --level top --def $(TOP_BASE_DIR)/2_2_pdn.def --check signoff/olt_top_eco1.toml
	$(PYTHON) scripts/power_sources.py --level tile --def $(TOP_BASE_DIR)/2_2_pdn.def --tile-def $(TILE_ECO1_DIR)/final/olt_tile.def \
		--tile-height $$(sed -n 's/^ *SIZE [0-9.]* BY \([0-9.]*\) ;/\1/p' $(TILE_ECO1_LEF) | head -1) --check signoff/olt_tile_eco1.toml

# Sign-off of the ECO levels and the measurements on their layouts. The top's
# run reads the ECO tile's report.
TILE_ECO1_SIGNOFF := $(TILE_ECO1_DIR)/signoff
TOP_ECO1_SIGNOFF := $(TOP_ECO1_DIR)/signoff
ECO1_MEASURE_VARS = MEASURE_DIR=$(BUILD)/measure_eco1 MEASURE_TILE_STAGE=final/olt_tile MEASURE_TOP_STAGE=final/olt_top \
	MEASURE_TILE_NETLIST=$(TILE_ECO1_DIR)/final/olt_tile.v MEASURE_TOP_NETLIST=$(TOP_ECO1_FINAL)/olt_top.v \
	MEASURE_TILE_DEF=$(TILE_ECO1_DIR)/final/olt_tile.def MEASURE_TOP_DEF=$(TOP_ECO1_FINAL)/olt_top.def \
	MEASURE_TILE_ODB=$(TILE_ECO1_DIR)/final/olt_tile.odb MEASURE_TOP_ODB=$(TOP_ECO1_FINAL)/olt_top.odb \
	$(foreach corner,slow typ fast,MEASURE_TILE_SPEF_$(corner)=$(TILE_ECO1_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef \
		MEASURE_TOP_SPEF_$(corner)=$(TOP_ECO1_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef) \
	MEASURE_TILE_VIEWS=$(TILE_ECO1_VIEWS) MEASURE_TILE_LEF=$(TILE_ECO1_LEF) MEASURE_TILE_REPORT=$(TILE_ECO1_SIGNOFF)/report.json \
	MEASURE_SIGNOFF_CONFIGS="signoff/olt_tile_eco1.toml signoff/olt_top_eco1.toml" \
	MEASURE_LIMITS_tile=signoff/olt_tile_eco1.limits.toml MEASURE_LIMITS_top=signoff/olt_top_eco1.limits.toml \
	MEASURE_TESTS=$(ECO1_SRC)/tests/netlist MEASURE_TB=$(ECO1_SRC)/tb \
	SIM_BENCH_FILES="$(addprefix $(ECO1_SRC)/,$(SIM_BENCH_FILES))"

signoff-eco1: eco1-layouts
	$(MAKE) --no-print-directory eco1-frozen-check eco1-power-sources-check
	$(SIGNOFF) run signoff/olt_tile_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(TILE_ECO1_SIGNOFF)
	$(SIGNOFF) run signoff/olt_top_eco1.toml -j 8 $(SIGNOFF_FLAGS) --out $(TOP_ECO1_SIGNOFF)
	$(MAKE) --no-print-directory measure $(ECO1_MEASURE_VARS)

# Hand-off views and the view check of the ECO levels
ECO1_HANDOFF_VARS = HANDOFF_DIR=$(BUILD)/handoff_eco1 HANDOFF_LAYOUTS=eco1-layouts \
	HANDOFF_TILE_FINAL=$(TILE_ECO1_DIR)/final HANDOFF_TOP_FINAL=$(TOP_ECO1_FINAL) \
	HANDOFF_TILE_LEF=$(TILE_ECO1_LEF) HANDOFF_TOP_LEF=$(TOP_ECO1_VIEWS)/olt_top.lef HANDOFF_TILE_SLOW_LIB=$(TILE_ECO1_VIEWS)/olt_tile_slow.lib \
	HANDOFF_TOP_ENV='MACRO_LEFS="$(SRAM_LEFS) $(TILE_ECO1_LEF)"' \
	TILE_SIGNOFF=$(TILE_ECO1_SIGNOFF) TOP_SIGNOFF=$(TOP_ECO1_SIGNOFF) \
	TILE_HANDOFF_VIEWS=$(TILE_ECO1_DIR)/views_signoff TOP_HANDOFF_VIEWS=$(TOP_ECO1_DIR)/views_signoff \
	VIEW_CHECK_DIR=$(BUILD)/view_check_eco1

handoff-eco1: eco1-layouts
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_VARS)

view-check-eco1: eco1-layouts
	$(MAKE) --no-print-directory view-check $(ECO1_HANDOFF_VARS)

# The strict antenna deck on each ECO level's GDS, run on its own as for the
# base levels
antenna-strict-eco1: $(ANTENNA_LEVELS:%=antenna-strict-eco1-%)

$(ANTENNA_LEVELS:%=antenna-strict-eco1-%): antenna-strict-eco1-%:
	$(MAKE) --no-print-directory antenna-strict-$* MEASURE_DIR=$(BUILD)/measure_eco1 ANTENNA_SUFFIX=_eco1

.PHONY: eco1-frozen eco1-frozen-check eco1-power-sources-check signoff-eco1 handoff-eco1 view-check-eco1 \
	antenna-strict-eco1 $(ANTENNA_LEVELS:%=antenna-strict-eco1-%)

# Pictures of the ECO levels' placement for the run records, the new cells
# marked
ECO1_IMAGES := runs/images/olt_tile_eco1.png runs/images/olt_top_eco1.png

runs/images/olt_tile_eco1.png: $(TILE_ECO1_DIR)/final/olt_tile.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $< --lef $(CELL_LEF) \
		--start-cells $(TILE_ECO1_DIR)/reports/eco_start_cells.txt --out $@

runs/images/olt_top_eco1.png: $(TOP_ECO1_FINAL)/olt_top.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --def $< $(foreach lef,$(CELL_LEF) $(SRAM_LEFS) $(TILE_ECO1_LEF),--lef $(lef)) \
		--start-cells $(TOP_ECO1_DIR)/reports/eco_start_cells.txt --out $@

eco1-images: $(ECO1_IMAGES)

.PHONY: eco1-images
