# Sign-off of both levels and the hand-off views

HANDOFF_DIR ?= $(BUILD)/handoff
TILE_SIGNOFF ?= $(BUILD)/olt_tile/signoff
TOP_SIGNOFF ?= $(BUILD)/olt_top/signoff
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Build both levels to GDS, then judge the tile, the top and the project's
# own measurements, in that order, and then each ECO's levels and their
# measurements. Each top's run reads its tile's report. SIGNOFF_FLAGS adds
# options to every run, such as --record for the run that the README quotes.
# The measurements of every release run even when an earlier one fails, and
# the target fails if any does.
signoff: finish-tile views-tile finish-top
	$(MAKE) --no-print-directory power-sources-check
	$(SIGNOFF) run signoff/olt_tile.toml -j 8 $(SIGNOFF_FLAGS) --out $(TILE_SIGNOFF)
	$(SIGNOFF) run signoff/olt_top.toml -j 8 $(SIGNOFF_FLAGS) --out $(TOP_SIGNOFF)
	status=0; \
	$(MAKE) --no-print-directory measure MEASURE_TILE_STAGE=final/olt_tile MEASURE_TOP_STAGE=final/olt_top \
		MEASURE_TILE_SPEF_slow=$(TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		MEASURE_TILE_SPEF_typ=$(TILE_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
		MEASURE_TILE_SPEF_fast=$(TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		MEASURE_TOP_SPEF_slow=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		MEASURE_TOP_SPEF_typ=$(TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
		MEASURE_TOP_SPEF_fast=$(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef || status=1; \
	$(MAKE) --no-print-directory signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-eco2 || status=1; \
	exit $$status

# Hand-off views
# Each level hands over its GDS, abstract, final netlist, a timing view and
# sign-off's parasitics at every corner, and its constraints in both modes.
# The top adds a flat netlist with its tiles.
HANDOFF_CORNERS := slow typ fast

# Layouts that the hand-off and the view check take, the frozen levels'
# unless an ECO's make call names its own
HANDOFF_LAYOUTS ?= finish-tile views-tile finish-top
HANDOFF_TILE_FINAL ?= $(TILE_FINAL)
HANDOFF_TOP_FINAL ?= $(TOP_FINAL)
HANDOFF_TILE_LEF ?= $(TILE_LEF)
HANDOFF_TOP_LEF ?= $(TOP_VIEWS)/olt_top.lef
HANDOFF_TILE_SLOW_LIB ?= $(TILE_SLOW_LIB)
HANDOFF_TOP_ENV ?=
HANDOFF_MODES := func shift
handoff_views = $(1).gds $(1).lef $(1).v $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1)_$(mode).sdc)
HANDOFF_VIEWS := $(call handoff_views,olt_tile) $(call handoff_views,olt_top) olt_top_flat.v
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
signoff_corner = $(filter $(1)_%,$(SIGNOFF_CORNERS))
YOSYS ?= yosys

# Copy a level's parasitics from its sign-off run, keeping their dates, which
# the check compares with the layout's. Arguments: level, sign-off folder.
define handoff_spef
$(foreach corner,$(HANDOFF_CORNERS),spef=$(2)/parasitics/$(call signoff_corner,$(corner)).spef; \
	if test -f $$spef; then cp -p $$spef $(HANDOFF_DIR)/$(1)_$(corner).spef; \
	else echo "handoff: $$spef is missing, make signoff extracts it"; fi;)
endef

# Write each mode's constraints of a level as one file of plain commands, read
# as sign-off reads them, with the slow corner's parasitics. Arguments: level,
# Liberty files of the slow corner, constraints, sign-off folder.
define handoff_sdc
for mode in $(HANDOFF_MODES); do \
	log=$(HANDOFF_LOGS)/$(1)_$$mode.sdc.log; \
	HANDOFF_MODE=$$mode HANDOFF_LIBS="$(2)" HANDOFF_ODB=$(5)/$(1).odb \
	HANDOFF_SPEF=$(4)/parasitics/$(call signoff_corner,slow).spef HANDOFF_SDC=$(3) \
	HANDOFF_FILE=$(HANDOFF_DIR)/$(1)_$$mode.sdc $(PNR) scripts/write_sdc.tcl > $$log 2>&1 \
	&& grep '^write_sdc:' $$log || { tail -3 $$log; echo "handoff: no $$mode constraints of $(1), see $$log"; }; \
done
endef

# Timing views for the hand-off, on sign-off's parasitics of each corner
# The views that the top's layout reads are timed on the layout's own
# extraction, which sign-off's extraction exceeds by about a tenth in load at
# the slow corner, so the views that the chip reads are written again from
# sign-off's parasitics, each in a session of its own. The top's views take
# the tile's hand-off views.
TILE_HANDOFF_VIEWS ?= $(TILE_DIR)/views_signoff
TOP_HANDOFF_VIEWS ?= $(TOP_DIR)/views_signoff
TILE_HANDOFF_LIBS := $(foreach corner,$(TILE_CORNERS),$(TILE_HANDOFF_VIEWS)/olt_tile_$(corner).lib)
TOP_HANDOFF_LIBS := $(foreach corner,$(TILE_CORNERS),$(TOP_HANDOFF_VIEWS)/olt_top_$(corner).lib)
TOP_HANDOFF_MACRO_LIBS_slow := $(SRAM_SLOW_LIBS) $(TILE_HANDOFF_VIEWS)/olt_tile_slow.lib
TOP_HANDOFF_MACRO_LIBS_fast := $(SRAM_FAST_LIBS) $(TILE_HANDOFF_VIEWS)/olt_tile_fast.lib
SRAM_TYP_LIBS := $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
TOP_HANDOFF_MACRO_LIBS_typ := $(SRAM_TYP_LIBS) $(TILE_HANDOFF_VIEWS)/olt_tile_typ.lib

handoff-views: $(TILE_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS)

$(TILE_HANDOFF_VIEWS)/olt_tile_%.lib: $(HANDOFF_TILE_FINAL)/olt_tile.odb flow/tile/timing_model.tcl
	@mkdir -p $(@D)
	$(TILE_ENV) SDC_DRIVERS=0 VIEW_CORNER=$* VIEW_LIB=$(TILE_CORNER_LIB_$*) VIEW_SOURCE=$< VIEW_FILE=$@ \
	VIEW_SPEF=$(TILE_SIGNOFF)/parasitics/$(call signoff_corner,$*).spef \
	$(PNR) flow/tile/timing_model.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

$(TOP_HANDOFF_VIEWS)/olt_top_%.lib: $(HANDOFF_TOP_FINAL)/olt_top.odb flow/top/timing_model.tcl $(TILE_HANDOFF_VIEWS)/olt_tile_%.lib
	@mkdir -p $(@D)
	$(TOP_ENV) $(HANDOFF_TOP_ENV) SDC_DRIVERS=0 VIEW_CORNER=$* VIEW_LIB=$(TILE_CORNER_LIB_$*) VIEW_MACRO_LIBS="$(TOP_HANDOFF_MACRO_LIBS_$*)" \
	VIEW_SOURCE=$< VIEW_FILE=$@ VIEW_SPEF=$(TOP_SIGNOFF)/parasitics/$(call signoff_corner,$*).spef \
	$(PNR) flow/top/timing_model.tcl > $(@D)/$*.log 2>&1 || { tail -5 $(@D)/$*.log; exit 1; }

# Collect the views of both levels, then check every one. A view that can't be
# made is left out, so that the check lists every one that is missing.
handoff: $(HANDOFF_LAYOUTS)
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	rm -f $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS)) $(HANDOFF_DIR)/*.part
	-$(MAKE) --no-print-directory -k handoff-views
	cp $(HANDOFF_TILE_FINAL)/olt_tile.gds $(HANDOFF_TILE_FINAL)/olt_tile.v $(HANDOFF_TILE_LEF) $(HANDOFF_DIR)/
	cp $(HANDOFF_TOP_FINAL)/olt_top.gds $(HANDOFF_TOP_FINAL)/olt_top.v $(HANDOFF_TOP_LEF) $(HANDOFF_DIR)/
	@for view in $(TILE_HANDOFF_LIBS) $(TOP_HANDOFF_LIBS); do test -f $$view && cp $$view $(HANDOFF_DIR)/ || true; done
	@$(call handoff_spef,olt_tile,$(TILE_SIGNOFF))
	@$(call handoff_spef,olt_top,$(TOP_SIGNOFF))
	@$(call handoff_sdc,olt_tile,$(SLOW_LIB),$(TILE_SDC),$(TILE_SIGNOFF),$(HANDOFF_TILE_FINAL))
	@$(call handoff_sdc,olt_top,$(SLOW_LIB) $(SRAM_SLOW_LIBS) $(HANDOFF_TILE_SLOW_LIB),$(TOP_SDC),$(TOP_SIGNOFF),$(HANDOFF_TOP_FINAL))
	$(YOSYS) -q -p "read_liberty -lib $(SLOW_LIB) $(SRAM_SLOW_LIBS); \
		read_verilog $(HANDOFF_TILE_FINAL)/olt_tile.v $(HANDOFF_TOP_FINAL)/olt_top.v; hierarchy -top olt_top; flatten; \
		write_verilog -noattr $(HANDOFF_DIR)/olt_top_flat.v.part"
	mv $(HANDOFF_DIR)/olt_top_flat.v.part $(HANDOFF_DIR)/olt_top_flat.v
	$(PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) $(foreach view,$(HANDOFF_VIEWS),--view $(view)) \
		$(foreach corner,$(SIGNOFF_CORNERS),--corner $(corner)) \
		--layout olt_tile=$(HANDOFF_TILE_FINAL)/olt_tile.def,$(TILE_SIGNOFF)/layout/final.def \
		--layout olt_top=$(HANDOFF_TOP_FINAL)/olt_top.def,$(TOP_SIGNOFF)/layout/final.def

# Comparison of the top's timing views with flat timing of the same ports
# Each arc is timed from the clock edge at its port: through the view under a
# wrapper, as read and with the constraints' derates on its cell delays as the
# chip will set them, and flat with sign-off's parasitics, all at the same
# input transition and output load. The derated view may be at most 10 ps
# optimistic, a little under the top's hold margin at the fast corner.
VIEW_CHECK_DIR ?= $(BUILD)/view_check
VIEW_CHECK_CORNERS := slow fast typ
VIEW_CHECK_INPUTS := smp_valid@clk_core epoch_tick@clk_core dump_ready@clk_core reg_req@clk_reg reg_wdata[0]@clk_reg
VIEW_CHECK_OUTPUTS := dump_valid@clk_core dump_data[0]@clk_core reg_ack@clk_reg reg_rdata[0]@clk_reg
VIEW_CHECK_SLEW := 0.1
VIEW_CHECK_LOAD := 0.020
VIEW_CHECK_DERATE := 0.95 1.05
VIEW_CHECK_TOLERANCE := 0.010
VIEW_CHECK_LIBS_slow := $(SLOW_LIB) $(SRAM_SLOW_LIBS)
VIEW_CHECK_LIBS_fast := $(FAST_LIB) $(SRAM_FAST_LIBS)
VIEW_CHECK_LIBS_typ := $(TYP_LIB) $(SRAM_TYP_LIBS)

view-check: handoff-views
	@mkdir -p $(VIEW_CHECK_DIR)
	$(PYTHON) scripts/view_check.py --command "$(MEASURE_PNR)" --script scripts/view_check.tcl \
		$(foreach corner,$(VIEW_CHECK_CORNERS),--corner $(corner)=$(TOP_HANDOFF_VIEWS)/olt_top_$(corner).lib \
		--libs $(corner)="$(VIEW_CHECK_LIBS_$(corner))" \
		--spef $(corner)=$(TILE_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef,$(TOP_SIGNOFF)/parasitics/$(call signoff_corner,$(corner)).spef) \
		--tile-netlist $(HANDOFF_TILE_FINAL)/olt_tile.v --top-netlist $(HANDOFF_TOP_FINAL)/olt_top.v --sdc $(TOP_SDC) \
		$(foreach arc,$(VIEW_CHECK_INPUTS),--input '$(arc)') $(foreach arc,$(VIEW_CHECK_OUTPUTS),--output '$(arc)') \
		--slew $(VIEW_CHECK_SLEW) --load $(VIEW_CHECK_LOAD) --derate "$(VIEW_CHECK_DERATE)" --tolerance $(VIEW_CHECK_TOLERANCE) --work $(VIEW_CHECK_DIR)

.PHONY: signoff handoff handoff-views view-check
