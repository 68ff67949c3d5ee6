# Formal proofs of the fine clock gates and of the register unit

BUILD ?= build
SBY ?= sby

include tools/formal.mk

FORMAL_DIR := $(BUILD)/formal
FORMAL_SBY := tests/formal/gating.sby
FORMAL_SOURCES := tb/cells/sg13g2_slgcp_1.v rtl/common/olt_clock_gate.sv \
	rtl/tile/carrier_table.sv rtl/tile/correlator.sv rtl/tile/carrier_nco.sv rtl/tile/code_nco.sv
FORMAL_GATING_JOBS := correlator_signed correlator_unsigned carrier_nco code_nco
FORMAL_CASE_JOBS := correlator_signed correlator_unsigned

# Assertions that each job must prove
FORMAL_ASSERTS_correlator_signed := correlator.a_high_i_kept correlator.a_high_q_kept
FORMAL_ASSERTS_correlator_unsigned := correlator.a_high_i_kept correlator.a_high_q_kept
FORMAL_ASSERTS_carrier_nco := carrier_nco.a_model_kept
FORMAL_ASSERTS_code_nco := code_nco.a_model_kept code_nco.a_chip_kept

# Copy the sources into $(1)/src. The SystemVerilog reader takes no
# sequence operators, so each overlapping implication becomes a Boolean one;
# that keeps the meaning only for single-cycle properties, so refuse the
# copy if a sequence operator shows up.
define formal_copy
mkdir -p $(1)/src; \
if grep -n '##\||=>' $(FORMAL_SOURCES); then \
  echo "$(2): a sequence operator is in the sources; the proof covers single-cycle assertions only"; \
  exit 1; \
fi; \
for source in $(FORMAL_SOURCES); do \
  sed 's/|->/->/g' $$source > $(1)/src/$$(basename $$source); \
done
endef

# Run job $$job on the sources in $(1)/src, leaving its status in $$status
# and one "assertion status" line per check in $(1)/$$job.status
define formal_run
start=$$(date +%s); \
rm -rf $(1)/$$job $(1)/$$job.log $(1)/$$job.status; \
FORMAL_SRC=$(1)/src $(SBY) -f -d $(1)/$$job $(FORMAL_SBY) $$job > $(1)/$$job.log 2>&1 || true; \
status=$$(cut -d ' ' -f 1 $(1)/$$job/status 2>/dev/null || true); \
status=$${status:-ERROR}; \
$(SBY) --statusfmt csv $(1)/$$job 2>/dev/null \
  | awk -F , 'NR > 1 { print $$5, $$8 }' | sort -u > $(1)/$$job.status || true; \
seconds=$$(( $$(date +%s) - start ))
endef

formal-gating:
	@mkdir -p $(FORMAL_DIR)
	@$(call formal_copy,$(FORMAL_DIR),formal_gating)
	@failed=0; \
	for job in $(FORMAL_GATING_JOBS); do \
	  echo "formal_gating: proving $$job"; \
	  $(call formal_run,$(FORMAL_DIR)); \
	  bad=0; \
	  case $$job in \
	    correlator_signed) expected="$(FORMAL_ASSERTS_correlator_signed)" ;; \
	    correlator_unsigned) expected="$(FORMAL_ASSERTS_correlator_unsigned)" ;; \
	    carrier_nco) expected="$(FORMAL_ASSERTS_carrier_nco)" ;; \
	    code_nco) expected="$(FORMAL_ASSERTS_code_nco)" ;; \
	  esac; \
	  for name in $$expected; do \
	    if ! grep -q "^$$name " $(FORMAL_DIR)/$$job.status; then \
	      echo "formal_gating: FAIL $$job $$name: not in the elaborated design"; \
	      bad=1; \
	    fi; \
	  done; \
	  while read -r name verdict; do \
	    if [ "$$verdict" != PASS ]; then \
	      echo "formal_gating: FAIL $$job $$name: $$verdict"; \
	      bad=1; \
	    fi; \
	  done < $(FORMAL_DIR)/$$job.status; \
	  if [ "$$status" != PASS ]; then \
	    echo "formal_gating: FAIL $$job: sby ended $$status, see $(FORMAL_DIR)/$$job.log"; \
	    bad=1; \
	  fi; \
	  if [ $$bad = 0 ]; then \
	    echo "formal_gating: $$job proved $$(cut -d ' ' -f 1 $(FORMAL_DIR)/$$job.status | tr '\n' ' ')in $${seconds} s"; \
	  else \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then \
	  echo "formal_gating: FAIL"; \
	  exit 1; \
	fi; \
	echo "formal_gating: PASS"

# Break the correlator's upper-half enable by dropping its clear term, and
# demand that the proof catch it
formal-gating-case:
	@mkdir -p $(FORMAL_DIR)/case
	@$(call formal_copy,$(FORMAL_DIR)/case,formal_gating_case)
	@mv $(FORMAL_DIR)/case/src/correlator.sv $(FORMAL_DIR)/case/src/correlator_clean.sv; \
	sed 's/\(assign high_enable_i *= *\)clear *| */\1/' $(FORMAL_DIR)/case/src/correlator_clean.sv \
	  > $(FORMAL_DIR)/case/src/correlator.sv; \
	if cmp -s $(FORMAL_DIR)/case/src/correlator_clean.sv $(FORMAL_DIR)/case/src/correlator.sv; then \
	  echo "formal_gating_case: FAIL: found no enable to break in rtl/tile/correlator.sv"; \
	  exit 1; \
	fi; \
	echo "formal_gating_case: broke $$(grep -m 1 'assign high_enable_i' $(FORMAL_DIR)/case/src/correlator.sv | sed 's/^ *//')"; \
	failed=0; \
	for job in $(FORMAL_CASE_JOBS); do \
	  echo "formal_gating_case: proving $$job on the broken copy"; \
	  $(call formal_run,$(FORMAL_DIR)/case); \
	  if [ "$$status" = FAIL ] && grep -q '^correlator.a_high_i_kept FAIL$$' $(FORMAL_DIR)/case/$$job.status; then \
	    echo "formal_gating_case: $$job fails correlator.a_high_i_kept in $${seconds} s, trace in $(FORMAL_DIR)/case/$$job/engine_0"; \
	  else \
	    echo "formal_gating_case: FAIL $$job: sby ended $$status on the broken copy, see $(FORMAL_DIR)/case/$$job.log"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed != 0 ]; then \
	  echo "formal_gating_case: FAIL: the proof missed the broken enable"; \
	  exit 1; \
	fi; \
	echo "formal_gating_case: the proof fails the broken enable, as it must"

# Proof of the tile's register unit against release 1.1's, each inside the
# tile's write and read gates

FORMAL_REGS_SOURCES := rtl/common/olt_clock_gate.sv rtl/tile/carrier_table.sv rtl/tile/secondary_lookup.sv \
	rtl/tile/tile_regs.sv tests/formal/tile_regs_r11.sv tests/formal/regs_unit.sv
FORMAL_REGS_ARGS = --lib $(SLOW_LIB) --golden regs_unit_r11 --candidate regs_unit_r12 \
	--clock clk_core --reset rst_n=0 --hold test_enable=0
FORMAL_REGS_CASE_DIR := $(FORMAL_DIR)/regs_case

formal-regs:
	@mkdir -p $(FORMAL_DIR)
	@echo "formal_regs: proving release 1.2's register unit against release 1.1's from reset"; \
	start=$$(date +%s); \
	status=0; \
	$(RTL_EQUIVALENCE) $(FORMAL_REGS_ARGS) --work $(FORMAL_DIR)/regs --sources $(FORMAL_REGS_SOURCES) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status != 0 ]; then \
	  echo "formal_regs: FAIL in $${seconds} s, see $(FORMAL_DIR)/regs"; \
	  exit 1; \
	fi; \
	echo "formal_regs: PASS in $${seconds} s, every output equal in every cycle after reset"

# Open the code fraction's gate on a write to the carrier phase as well, and
# demand that the proof catch it
formal-regs-case:
	@rm -rf $(FORMAL_REGS_CASE_DIR)
	@mkdir -p $(FORMAL_REGS_CASE_DIR)/src
	@sed "s/\(assign code_fraction_write *= *register_write && *\)bus_addr == 8'h01;/\1bus_addr[7:1] == 7'h00;/" \
	  rtl/tile/tile_regs.sv > $(FORMAL_REGS_CASE_DIR)/src/tile_regs.sv; \
	if cmp -s rtl/tile/tile_regs.sv $(FORMAL_REGS_CASE_DIR)/src/tile_regs.sv; then \
	  echo "formal_regs_case: FAIL: found no write gate to break in rtl/tile/tile_regs.sv"; \
	  exit 1; \
	fi; \
	echo "formal_regs_case: broke $$(grep -m 1 'assign code_fraction_write' $(FORMAL_REGS_CASE_DIR)/src/tile_regs.sv | sed 's/^ *//')"; \
	start=$$(date +%s); \
	status=0; \
	$(RTL_EQUIVALENCE) $(FORMAL_REGS_ARGS) --work $(FORMAL_REGS_CASE_DIR)/work \
	  --sources $(filter-out rtl/tile/tile_regs.sv,$(FORMAL_REGS_SOURCES)) $(FORMAL_REGS_CASE_DIR)/src/tile_regs.sv || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status != 1 ]; then \
	  echo "formal_regs_case: FAIL: the proof missed the broken gate (exit $$status in $${seconds} s), see $(FORMAL_REGS_CASE_DIR)/work"; \
	  exit 1; \
	fi; \
	echo "formal_regs_case: the proof fails the broken gate in $${seconds} s, as it must"

.PHONY: formal-gating formal-gating-case formal-regs formal-regs-case
