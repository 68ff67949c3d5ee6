# Top flow

TOP_DIR := $(BUILD)/olt_top
TOP_NETLIST := $(TOP_DIR)/synth/olt_top.v
TOP_SDC := constraints/olt_top.sdc

# Views of the hardened tile
TILE_VIEWS ?= $(BUILD)/olt_tile/views
TILE_LEF ?= $(TILE_VIEWS)/olt_tile.lef
TILE_SLOW_LIB ?= $(TILE_VIEWS)/olt_tile_slow.lib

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

TOP_FLOW_COMMON = $(wildcard flow/common/*.tcl) flow/top/checks.tcl $(TOP_SDC) $(TILE_LEF)

# Floorplan, scan flops and power grid
floorplan-top: $(TOP_DIR)/2_2_pdn.odb

$(TOP_DIR)/2_1_floorplan.odb $(TOP_DIR)/2_1_floorplan.def &: $(TOP_NETLIST) flow/top/floorplan.tcl $(TOP_FLOW_COMMON)
	@mkdir -p $(TOP_DIR)/logs $(TOP_DIR)/reports
	$(TOP_ENV) NETLIST=$< $(PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/2_1_floorplan.log

$(TOP_DIR)/2_2_pdn.odb $(TOP_DIR)/2_2_pdn.def &: $(TOP_DIR)/2_1_floorplan.odb flow/top/pdn.tcl $(TOP_FLOW_COMMON)
	$(TOP_ENV) $(PNR) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/logs/2_2_pdn.log

# Placement, scan stitching and the timing at the slow corner
# Placement times the functional mode, with scan_en and test_mode held low.
# Left free, both are timed at the core clock, and scan_en then has 4.3 ns to
# reach every scan flop across the die, which it needs only at the shift
# clock.
place-top: $(TOP_DIR)/3_4_place.odb

$(TOP_DIR)/3_4_place.odb $(TOP_DIR)/3_4_place.def &: $(TOP_DIR)/2_2_pdn.odb flow/top/place.tcl $(TOP_FLOW_COMMON) $(TILE_SLOW_LIB)
	$(TOP_ENV) SDC_TEST_PORTS=held $(PNR) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/logs/3_place.log

# Pictures of the floorplan and the placement
picture-top: $(TOP_DIR)/images/2_2_pdn.png $(TOP_DIR)/images/3_4_place.png

$(TOP_DIR)/images/%.png: $(TOP_DIR)/%.def flow/common/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ MACRO_LEFS="$(SRAM_LEFS) $(TILE_LEF)" \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/common/image.tcl 2>&1 | tee $(TOP_DIR)/logs/image_$*.log

.PHONY: floorplan-top place-top picture-top
