# Sign-off of both levels and the hand-off views

HANDOFF_DIR := $(BUILD)/handoff
TILE_SIGNOFF := $(BUILD)/olt_tile/signoff
TOP_SIGNOFF := $(BUILD)/olt_top/signoff
SIGNOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# Build both levels to GDS, then judge the tile, the top and the project's
# own measurements, in that order. The top's run reads the tile's report.
signoff: finish-tile views-tile finish-top
	$(SIGNOFF) run signoff/olt_tile.toml -j 8 --out $(TILE_SIGNOFF)
	$(SIGNOFF) run signoff/olt_top.toml -j 8 --out $(TOP_SIGNOFF)
	$(MAKE) --no-print-directory measure MEASURE_TILE_STAGE=final/olt_tile MEASURE_TOP_STAGE=final/olt_top \
		MEASURE_TILE_SPEF_slow=$(TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		MEASURE_TILE_SPEF_typ=$(TILE_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
		MEASURE_TILE_SPEF_fast=$(TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef \
		MEASURE_TOP_SPEF_slow=$(TOP_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
		MEASURE_TOP_SPEF_typ=$(TOP_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
		MEASURE_TOP_SPEF_fast=$(TOP_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

# Collect the hand-off views of both levels: GDS, LEF, Liberty at every
# corner, netlists, the flat netlist, parasitics and constraints
handoff: finish-tile views-tile finish-top
	@mkdir -p $(HANDOFF_DIR)
	cp $(TILE_FINAL)/olt_tile.gds $(TILE_FINAL)/olt_tile.v $(TILE_LEF) $(TILE_LIBS) $(HANDOFF_DIR)/
	cp $(TOP_FINAL)/olt_top.gds $(TOP_FINAL)/olt_top.v $(TOP_VIEWS)/olt_top.lef $(TOP_VIEW_LIBS) $(HANDOFF_DIR)/
	cp constraints/olt_tile.sdc constraints/olt_top.sdc $(HANDOFF_DIR)/
	for level in olt_tile olt_top; do \
		for corner in $(SIGNOFF_CORNERS); do \
			spef=$(BUILD)/$$level/signoff/parasitics/$$corner.spef; \
			test -f $$spef || { echo "handoff: $$spef is missing, run make signoff first"; exit 1; }; \
			cp $$spef $(HANDOFF_DIR)/$${level}_$$corner.spef; \
		done; \
	done
	yosys -q -p "read_liberty -lib $(SLOW_LIB) $(SRAM_SLOW_LIBS); \
		read_verilog $(TILE_FINAL)/olt_tile.v $(TOP_FINAL)/olt_top.v; hierarchy -top olt_top; flatten; \
		write_verilog -noattr $(HANDOFF_DIR)/olt_top_flat.v"
	@ls -l $(HANDOFF_DIR)

.PHONY: signoff handoff
