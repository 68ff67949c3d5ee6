# Tile flow

TILE_SDC := constraints/olt_tile.sdc

# Floorplan and routing settings, shared by the stages and the floorplan check.
# The aspect is the plan's tile outline, 900 um high over 517 um wide.
TILE_UTILIZATION := 58
TILE_GROWTH := 15
TILE_ASPECT := 1.741
TILE_MAX_LAYER := Metal4

# Global routing keeps less of Metal2, where the cells' pins crowd it
TILE_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.15 Metal4 0.15

# Environment of every layout stage
TILE_ENV = DESIGN=olt_tile RESULTS_DIR=$(TILE_DIR) SDC_FILE=$(TILE_SDC) SDC_TEST_PORTS=free \
	FLOW_DIR=flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(TILE_MAX_LAYER) LAYER_ADJUSTMENTS="$(TILE_LAYER_ADJUSTMENTS)" \
	CORE_UTILIZATION=$(TILE_UTILIZATION) AREA_GROWTH=$(TILE_GROWTH) CORE_ASPECT_RATIO=$(TILE_ASPECT)

TILE_FLOW_COMMON = $(wildcard flow/common/*.tcl) $(TILE_SDC)

# Synthesis
synth-tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(RTL_COMMON) $(RTL_TILE) $(TILE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_tile SYNTH_OUT=$(@D) SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SOURCES="$(RTL_COMMON) $(RTL_TILE)" SYNTH_BLACKBOXES= MACRO_SLOW_LIBS= MACRO_LEFS= \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

# Floorplan, scan flops and power grid
floorplan-tile: $(TILE_DIR)/2_2_pdn.odb

$(TILE_DIR)/2_1_floorplan.odb: $(TILE_NETLIST) flow/tile/floorplan.tcl flow/tile/scan.tcl $(TILE_FLOW_COMMON)
	@mkdir -p $(TILE_DIR)/logs $(TILE_DIR)/reports
	$(TILE_ENV) NETLIST=$< $(PNR) flow/tile/floorplan.tcl 2>&1 | tee $(TILE_DIR)/logs/2_1_floorplan.log

$(TILE_DIR)/2_2_pdn.odb: $(TILE_DIR)/2_1_floorplan.odb flow/tile/pdn.tcl $(TILE_FLOW_COMMON)
	$(TILE_ENV) $(PNR) flow/tile/pdn.tcl 2>&1 | tee $(TILE_DIR)/logs/2_2_pdn.log

# Placement, scan stitching and the timing at the slow corner
place-tile: $(TILE_DIR)/3_4_place.odb $(TILE_DIR)/images/3_4_place.png

$(TILE_DIR)/3_4_place.odb $(TILE_DIR)/3_4_place.def $(TILE_DIR)/3_4_place.v &: $(TILE_DIR)/2_2_pdn.odb flow/tile/place.tcl flow/tile/scan.tcl $(TILE_FLOW_COMMON)
	$(TILE_ENV) $(PNR) flow/tile/place.tcl 2>&1 | tee $(TILE_DIR)/logs/3_place.log

$(TILE_DIR)/images/%.png: $(TILE_DIR)/%.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/image.tcl 2>&1 | tee $(TILE_DIR)/logs/image_$*.log

# Views for the top
# The views are written from the placed tile for now, so they are estimates:
# ideal clocks, no routing and wires estimated from the placement. Set
# TILE_VIEW_STAGE to the routed stage once the tile is routed. Each corner's
# timing view is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock-to-output. The
# constraints are read without set_driving_cell, whose delay on the clock
# port would otherwise go into every arc.
TILE_VIEW_STAGE := 3_4_place
TILE_VIEWS := $(TILE_DIR)/views
TILE_CORNERS := slow fast typ
TILE_CORNER_LIB_slow := $(SLOW_LIB)
TILE_CORNER_LIB_fast := $(FAST_LIB)
TILE_CORNER_LIB_typ := $(TYP_LIB)
TILE_LEF := $(TILE_VIEWS)/olt_tile.lef
TILE_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS)/olt_tile_$(corner).lib)

views-tile: $(TILE_LEF) $(TILE_LIBS)

$(TILE_LEF): $(TILE_DIR)/$(TILE_VIEW_STAGE).odb flow/tile/abstract.tcl
	@mkdir -p $(@D) $(TILE_DIR)/logs
	$(TILE_ENV) VIEW_SOURCE=$< VIEW_FILE=$@ $(PNR) flow/tile/abstract.tcl 2>&1 | tee $(TILE_DIR)/logs/views_lef.log

$(TILE_VIEWS)/olt_tile_%.lib: $(TILE_DIR)/$(TILE_VIEW_STAGE).odb flow/tile/timing_model.tcl $(TILE_FLOW_COMMON)
	@mkdir -p $(@D) $(TILE_DIR)/logs
	$(TILE_ENV) SDC_DRIVERS=0 VIEW_CORNER=$* VIEW_LIB=$(TILE_CORNER_LIB_$*) VIEW_SOURCE=$< VIEW_FILE=$@ \
	$(PNR) flow/tile/timing_model.tcl 2>&1 | tee $(TILE_DIR)/logs/views_$*.log

# Equivalence of the placed, stitched netlist with the RTL
equiv-tile: $(TILE_DIR)/equivalence/pass

$(TILE_DIR)/equivalence/pass: $(TILE_DIR)/3_4_place.v $(RTL_COMMON) $(RTL_TILE) tools/equivalence.py
	$(EQUIVALENCE) --top olt_tile --lib $(SLOW_LIB) --netlist $< --stages $(TILE_DIR)/synth/stages \
		--work $(TILE_DIR)/equivalence --clock clk_core --hold scan_en=0 --remove-port scan_out \
		--sources $(RTL_COMMON) $(RTL_TILE)
	touch $@

# Floorplan and scan targets of the placed tile
check-floorplan: $(TILE_DIR)/3_4_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --lef $(TECH_LEF) --lef $(CELL_LEF) \
		--utilization $(TILE_UTILIZATION) --growth $(TILE_GROWTH) --pin-edge south \
		--chains 2 --max-layer $(TILE_MAX_LAYER) --limits signoff/olt_tile.limits.toml

.PHONY: synth-tile floorplan-tile place-tile views-tile equiv-tile check-floorplan
