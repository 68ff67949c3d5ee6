# Top flow

TOP_DIR := $(BUILD)/olt_top
TOP_NETLIST := $(TOP_DIR)/synth/olt_top.v
TOP_SDC := constraints/olt_top.sdc

# Slow-corner view of the hardened tile, from the tile's flow
TILE_SLOW_LIB := $(TILE_VIEWS)/olt_tile_slow.lib

# Floorplan settings
TOP_UTILIZATION := 52
TOP_GROWTH := 15
TOP_ASPECT := 1.4
TOP_NOTCH := 0.40 0.45
TOP_TILE_CHANNEL := 20
TOP_SAMPLE_STRIP := 40
TOP_SRAM_GAP := 2
TOP_SRAM_HALO := 2

# The SRAM pin channels share the column's spare height, but are never lower
# than this, and global placement fills them to 70% at most
TOP_SRAM_CHANNEL := 33
TOP_SRAM_CHANNEL_DENSITY := 70

# Routing settings
TOP_MAX_LAYER := Metal5
TOP_LAYER_ADJUSTMENTS := Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15

# Environment of every layout stage
TOP_ENV = DESIGN=olt_top RESULTS_DIR=$(TOP_DIR) SDC_FILE=$(TOP_SDC) SDC_TEST_PORTS=free \
	FLOW_DIR=flow MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=$(TOP_MAX_LAYER) \
	LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" \
	MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)" MACRO_SLOW_LIBS="$(SRAM_SLOW_LIBS) $(TILE_SLOW_LIB)" \
	TOP_UTILIZATION=$(TOP_UTILIZATION) AREA_GROWTH=$(TOP_GROWTH) TOP_ASPECT_RATIO=$(TOP_ASPECT) \
	NOTCH_WIDTH_SHARE=$(word 1,$(TOP_NOTCH)) NOTCH_HEIGHT_SHARE=$(word 2,$(TOP_NOTCH)) \
	TILE_CHANNEL=$(TOP_TILE_CHANNEL) SAMPLE_STRIP=$(TOP_SAMPLE_STRIP) \
	SRAM_CHANNEL=$(TOP_SRAM_CHANNEL) SRAM_GAP=$(TOP_SRAM_GAP) SRAM_HALO=$(TOP_SRAM_HALO) \
	SRAM_CHANNEL_DENSITY=$(TOP_SRAM_CHANNEL_DENSITY)

TOP_FLOW_COMMON = $(wildcard flow/common/*.tcl) flow/top/checks.tcl $(TOP_SDC) $(TILE_LEF) $(TILE_SLOW_LIB)

# Floorplan, scan flops and power grid
floorplan-top: $(TOP_DIR)/2_2_pdn.odb

$(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_1_floorplan.def &: $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_FLOW_COMMON)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) NETLIST=$< $(PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/2_1_floorplan.log

$(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/2_2_pdn.def &: $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_FLOW_COMMON)
	$(TOP_ENV) $(PNR) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/logs/2_2_pdn.log

# Placement, scan stitching and the timing at the slow corner
place-top: $(TOP_DIR)/3_4_place.odb

$(TOP_DIR)/3_4_place.odb $(TOP_DIR)/3_4_place.def &: $(TOP_DIR)/2_2_pdn.odb flow/top/place.tcl $(TOP_FLOW_COMMON) $(TILE_LIBS)
	$(TOP_ENV) $(PNR) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/logs/3_place.log

# Trial global route of the placed top, for congestion and the slack on
# routed wires
route-trial-top: $(TOP_DIR)/reports/3_5_route_trial.rpt

$(TOP_DIR)/reports/3_5_route_trial.rpt: $(TOP_DIR)/3_4_place.odb flow/top/route_trial.tcl $(TOP_FLOW_COMMON) $(TILE_LIBS)
	$(TOP_ENV) $(PNR) flow/top/route_trial.tcl 2>&1 | tee $(TOP_DIR)/logs/3_5_route_trial.log

# Pictures of the floorplan and the placement
picture-top: $(TOP_DIR)/images/2_2_pdn.png $(TOP_DIR)/images/3_4_place.png

$(TOP_DIR)/images/%.png: $(TOP_DIR)/%.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)" \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/image.tcl 2>&1 | tee $(TOP_DIR)/logs/image_$*.log

# Floorplan check of the placed top
# The top's share of the die is fixed by the tiles, not by its own area, so
# its utilization is reported against the target and fails only outside a
# band. Under 25% the netlist has lost about half its cells or the tile has
# grown by a tenth each way, and either needs a new floorplan. Over the target
# at placement leaves no room for the clock tree and repair.
TOP_UTILIZATION_FLOOR := 25
TOP_MAX_CHANNEL := 40
TOP_CORNER_REACH := 150
TOP_PIN_EDGES := smp_*=notch clk_core=notch rst_core_n=notch epoch_tick=east clk_reg=east rst_reg_n=east \
	reg_*=east dump_*=north scan_*=west test_mode=west

check-floorplan-top: $(TOP_DIR)/3_4_place.def
	$(PYTHON) scripts/check_floorplan_top.py --def $< \
		$(foreach lef,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) $(TILE_LEF),--lef $(lef)) --tile olt_tile \
		--utilization $(TOP_UTILIZATION) --utilization-floor $(TOP_UTILIZATION_FLOOR) \
		$(foreach rule,$(TOP_PIN_EDGES),--pin-edge '$(rule)') --corner-reach $(TOP_CORNER_REACH) \
		--max-channel $(TOP_MAX_CHANNEL) --max-layer $(TOP_MAX_LAYER) \
		--layer-adjustments "$(TOP_LAYER_ADJUSTMENTS)" --limits signoff/olt_top.limits.toml

.PHONY: floorplan-top place-top route-trial-top picture-top check-floorplan-top
