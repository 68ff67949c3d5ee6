# Continuous integration

CI_DIR := $(BUILD)/ci

# Tile count, as the top's RTL sets it
NUM_TILES := $(shell sed -n 's/.*parameter int NUM_TILES = \([0-9]*\).*/\1/p' rtl/top/olt_top.sv)

ci: ci-model ci-function ci-formal ci-flow ci-clock-gating ci-macro-resets

# Model tests, and the committed cases against a fresh generation
ci-model:
	$(PYTHON) model/test_model.py
	rm -rf $(CI_DIR)/cases
	$(PYTHON) model/make_cases.py --out $(CI_DIR)/cases
	diff -r -x macro_resets $(CI_DIR)/cases tests/cases
	@echo "ci: committed cases equal a fresh generation"
	$(PYTHON) tests/model/rates_faults.py

# Testbench, coverage and mutants on the RTL, at both levels, and on the
# second ECO's patched RTL with its patched testbench. The first ECO's
# patched sources are part of the second's, and its own levels are judged by
# make signoff.
ci-function: eco2-source
	$(SIGNOFF) run signoff/olt_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff_top
	$(SIGNOFF) run signoff/olt_tile.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff_tile
	$(SIGNOFF) run signoff/olt_top_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff_top_eco2
	$(SIGNOFF) run signoff/olt_tile_eco2.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/signoff_tile_eco2

# Proofs of the tile's fine clock gates and register unit, each failing a
# broken copy, and the bus watcher firing on back-to-back host writes
ci-formal: formal-gating formal-gating-case formal-regs formal-regs-case ctl-bus-watch-case

# Share of flops behind a clock gate, from the synthesized netlists
ci-clock-gating: $(TILE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) scripts/clock_gating.py --tile $(TILE_NETLIST) --top $(TOP_NETLIST) --tiles $(NUM_TILES)

# No asynchronous reset on the model memories' inputs in the second ECO's
# synthesized top, and a failure on the first ECO's
ci-macro-resets: macro-resets-eco2 macro-resets-case

.PHONY: ci ci-model ci-function ci-formal ci-clock-gating ci-macro-resets
