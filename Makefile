# Hollandite-OLT build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 4
PYTHON ?= python3
SIGNOFF ?= signoff
OPENROAD ?= openroad

# Process kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SLOW_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
FAST_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TYP_LIB := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
SRAM_SLOW_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export PLATFORM_DIR TECH_LEF CELL_LEF SLOW_LIB FAST_LIB TYP_LIB THREADS

# Sources
RTL_COMMON = $(sort $(wildcard rtl/common/*.sv))
RTL_TILE = $(sort $(wildcard rtl/tile/*.sv))
RTL_TOP = $(sort $(wildcard rtl/top/*.sv))

# Netlists of the two levels, which the level flows take up
TILE_DIR := $(BUILD)/olt_tile
TILE_NETLIST := $(TILE_DIR)/synth/olt_tile.v
TOP_DIR := $(BUILD)/olt_top
TOP_NETLIST := $(TOP_DIR)/synth/olt_top.v

all: ci-flow

include tools/flow.mk

# CI places the top on the views of the placed tile, so that both levels stop
# at global placement
ifneq ($(filter ci ci-flow,$(MAKECMDGOALS)),)
TILE_VIEW_STAGE := 3_4_place
endif

include flow/tile.mk

# Rules of the top's layout and of simulation
-include flow/top.mk tools/sim.mk
-include flow/measure.mk
-include tests/formal/formal.mk

# Synthesis of the top, with the tile as a black box
synth-top: $(TOP_NETLIST)

$(TOP_NETLIST): $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) constraints/olt_top.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/olt_top.sdc \
	SYNTH_SOURCES="$(RTL_COMMON) $(RTL_TILE) $(RTL_TOP)" SYNTH_BLACKBOXES=olt_tile \
	MACRO_SLOW_LIBS="$(SRAM_SLOW_LIBS)" MACRO_LEFS="$(SRAM_LEFS)" \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

# Sign-off's early checks on the placed tile and the synthesized top
early-tile: $(TILE_DIR)/3_4_place.def
	$(SIGNOFF) run signoff/olt_tile.toml --early $<

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/olt_top.toml --early $<

# The part of the flow that runs on every landing
ci-flow: place-tile equiv-tile early-tile early-top check-floorplan check-floorplan-top

clean:
	rm -rf $(BUILD)/olt_tile $(BUILD)/olt_top

.PHONY: all synth-top early-tile early-top ci-flow clean

# Continuous integration
include ci.mk

# Sign-off and hand-off
include signoff.mk

# ECOs on the routed layouts
include flow/eco/eco1.mk
include flow/eco/eco2.mk

# Programs that the build calls, checked before the first stage
include tools/programs.mk
