# First functional ECO on the routed release 1.2 layouts

# Patched sources
# The patch holds every RTL, model and testbench change of the ECO. It is
# applied to a copy of the frozen sources, and the copy's model writes the
# cases that the copy's testbench reads.
ECO1_PATCH ?= eco/eco1.patch
ECO1_SRC := $(BUILD)/eco1
ECO1_COPIED := rtl model tb tests/netlist

eco1-source: $(ECO1_SRC)/patched

$(ECO1_SRC)/patched: $(ECO1_PATCH) $(RTL_COMMON) $(RTL_TILE) $(RTL_TOP) $(wildcard model/*.py tb/*.sv tests/netlist/*)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)/tests
	cp -r rtl model tb $(ECO1_SRC)/
	cp -r tests/netlist $(ECO1_SRC)/tests/
	patch -p1 --batch --no-backup-if-mismatch -d $(ECO1_SRC) < $(ECO1_PATCH)
	$(PYTHON) $(ECO1_SRC)/model/test_model.py
	$(PYTHON) $(ECO1_SRC)/model/make_cases.py --out $(ECO1_SRC)/tests/cases
	touch $@

ECO1_RTL_COMMON = $(sort $(wildcard $(ECO1_SRC)/rtl/common/*.sv))
ECO1_RTL_TILE = $(sort $(wildcard $(ECO1_SRC)/rtl/tile/*.sv))
ECO1_RTL_TOP = $(sort $(wildcard $(ECO1_SRC)/rtl/top/*.sv))

# Synthesis of the patched RTL, as the frozen levels are synthesized
TILE_ECO1_DIR := $(BUILD)/olt_tile_eco1
TOP_ECO1_DIR := $(BUILD)/olt_top_eco1
TILE_ECO1_NETLIST := $(TILE_ECO1_DIR)/synth/olt_tile.v
TOP_ECO1_NETLIST := $(TOP_ECO1_DIR)/synth/olt_top.v

synth-eco1: $(TILE_ECO1_NETLIST) $(TOP_ECO1_NETLIST)

$(TILE_ECO1_NETLIST): $(ECO1_SRC)/patched $(TILE_SDC) tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_tile SYNTH_OUT=$(@D) SYNTH_SDC=$(TILE_SDC) \
	SYNTH_SOURCES="$(ECO1_RTL_COMMON) $(ECO1_RTL_TILE)" SYNTH_BLACKBOXES= MACRO_SLOW_LIBS= MACRO_LEFS= \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

$(TOP_ECO1_NETLIST): $(ECO1_SRC)/patched constraints/olt_top.sdc tools/synth.tcl
	@mkdir -p $(@D)
	SYNTH_TOP=olt_top SYNTH_OUT=$(@D) SYNTH_SDC=constraints/olt_top.sdc \
	SYNTH_SOURCES="$(ECO1_RTL_COMMON) $(ECO1_RTL_TILE) $(ECO1_RTL_TOP)" SYNTH_BLACKBOXES=olt_tile \
	MACRO_SLOW_LIBS="$(SRAM_SLOW_LIBS)" MACRO_LEFS="$(SRAM_LEFS)" \
	$(SYNTH) 2>&1 | tee $(@D)/synth.log

.PHONY: eco1-source synth-eco1
