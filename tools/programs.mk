# Programs that the build calls

# Every program by role: its command and the option that prints its version.
# The sign-off command runs Verilator, Yosys, OpenROAD, KLayout, Magic and
# Netgen itself, and SymbiYosys runs yosys-smtbmc and Yices.
PROGRAM_python = $(firstword $(PYTHON))
PROGRAM_signoff = $(firstword $(SIGNOFF))
PROGRAM_gatesyn = $(SYNTH_TOOL)
PROGRAM_laypnr = $(PNR_TOOL)
PROGRAM_eqcheck = $(EQCHECK_TOOL)
PROGRAM_poppy = poppy
PROGRAM_verilator = verilator
PROGRAM_yosys = $(YOSYS)
PROGRAM_openroad = $(OPENROAD)
PROGRAM_klayout = $(KLAYOUT)
PROGRAM_magic = magic
PROGRAM_netgen = netgen
PROGRAM_sby = $(SBY)
PROGRAM_smtbmc = yosys-smtbmc
PROGRAM_yices = yices-smt2
PROGRAM_solver = $(ECO_SOLVER)
PROGRAM_patch = patch
PROGRAM_rsync = rsync

VERSION_python = --version
VERSION_signoff = --version
VERSION_gatesyn = --version
VERSION_laypnr = --version
VERSION_eqcheck = --version
VERSION_poppy = --version
VERSION_verilator = --version
VERSION_yosys = -V
VERSION_openroad = -version
VERSION_klayout = -v
VERSION_magic = --version
VERSION_netgen = -batch quit
VERSION_sby = --version
VERSION_yices = --version
VERSION_solver = --version
VERSION_patch = --version
VERSION_rsync = --version

ROLE_python = the model, the cases and every script (3.11 or later, for tomllib)
ROLE_signoff = the sign-off command
ROLE_gatesyn = synthesis
ROLE_laypnr = floorplan to routing, the ECOs and the measurements
ROLE_eqcheck = equivalence, and the ECO's changed registers
ROLE_poppy = simulation of the RTL and the netlists
ROLE_verilator = the testbench, built by the sign-off command
ROLE_yosys = the sign-off command's mutants, and the flat netlist of the hand-off
ROLE_openroad = layout pictures, and the sign-off command's timing
ROLE_klayout = the GDS merge, and the sign-off command's DRC
ROLE_magic = the sign-off command's LVS extraction
ROLE_netgen = the sign-off command's LVS comparison
ROLE_sby = proofs of the fine clock gates
ROLE_smtbmc = the engine of those proofs, from Yosys
ROLE_yices = the solver of those proofs
ROLE_solver = the SMT solver of the ECO patch's net proofs
ROLE_patch = applying the ECO's patch to a copy of the sources
ROLE_rsync = updating that copy by content
ROLE_utilities = POSIX utilities in the make rules

# Utilities that the make rules call, checked for presence alone
UTILITIES := awk basename cat cmp cp cut date diff find grep head mkdir mv rm sed sha256sum sort tail tee touch tr wc xargs

# Roles that each goal needs, counting the stages that it builds first
PROGRAMS_ci := python signoff verilator yosys openroad gatesyn laypnr eqcheck poppy sby smtbmc yices patch rsync
PROGRAMS_signoff := python signoff verilator yosys openroad klayout magic netgen gatesyn laypnr eqcheck poppy solver patch rsync
PROGRAMS_signoff-eco1 := $(PROGRAMS_signoff)
PROGRAMS_signoff-eco2 := $(PROGRAMS_signoff)
PROGRAMS_handoff := python gatesyn laypnr klayout yosys
PROGRAMS_handoff-eco1 := python gatesyn laypnr eqcheck klayout yosys solver patch rsync
PROGRAMS_handoff-eco2 := $(PROGRAMS_handoff-eco1)
PROGRAM_ROLES := python signoff gatesyn laypnr eqcheck poppy verilator yosys openroad klayout magic netgen sby yices solver patch rsync

# Stop before the first stage of a checked goal when a program is missing
PROGRAMS_CHECKED := $(filter ci signoff signoff-eco1 signoff-eco2 handoff handoff-eco1 handoff-eco2,$(MAKECMDGOALS))
program_missing = $(if $(shell command -v $(PROGRAM_$(1)) 2>/dev/null),,$(1))
python_old = $(if $(shell $(PYTHON) -c 'import sys; print(sys.version_info >= (3, 11))' 2>/dev/null | grep True),,python)
utility_missing = $(if $(shell command -v $(1) 2>/dev/null),,$(1))

ifneq ($(PROGRAMS_CHECKED),)
programs_needed := $(sort $(foreach goal,$(PROGRAMS_CHECKED),$(PROGRAMS_$(goal))))
programs_missing := $(strip $(foreach role,$(programs_needed),$(call program_missing,$(role))))
utilities_missing := $(strip $(foreach utility,$(UTILITIES),$(call utility_missing,$(utility))))
python_too_old := $(if $(filter python,$(programs_missing)),,$(python_old))
ifneq ($(programs_missing)$(utilities_missing)$(python_too_old),)
$(if $(python_too_old),$(info programs: $(PROGRAM_python) is older than 3.11, needed for $(ROLE_python)))
$(foreach role,$(programs_missing),$(info programs: $(PROGRAM_$(role)) is not installed, needed for $(ROLE_$(role))))
$(foreach utility,$(utilities_missing),$(info programs: $(utility) is not installed, needed for $(ROLE_utilities)))
$(error make $(PROGRAMS_CHECKED) stopped before its first stage; install the programs above, whose versions tools/README.rst gives)
endif
endif

# Print each program's path and version, and fail if one is missing
tool-versions:
	@missing=0; \
	for entry in $(foreach role,$(PROGRAM_ROLES),$(PROGRAM_$(role))@$(subst $(space),:,$(VERSION_$(role)))); do \
		program=$${entry%@*}; \
		option=$${entry#*@}; \
		path=$$(command -v $$program || true); \
		if [ -z "$$path" ]; then echo "$$program: not installed"; missing=1; continue; fi; \
		echo "$$program ($$path): $$($$program $${option//:/ } 2>&1 | sed -n '/[^[:space:]]/{p;q}')"; \
	done; \
	smtbmc=$$(command -v $(PROGRAM_smtbmc) || true); \
	if [ -z "$$smtbmc" ]; then echo "$(PROGRAM_smtbmc): not installed"; missing=1; \
	else echo "$(PROGRAM_smtbmc) ($$smtbmc): prints no version, installed with Yosys"; fi; \
	for utility in $(UTILITIES); do \
		command -v $$utility > /dev/null || { echo "$$utility: not installed"; missing=1; }; \
	done; \
	echo "utilities: $$(sha256sum --version | head -n 1), $$(grep --version | head -n 1), $$(sed --version | head -n 1), \
	$$(awk -W version 2>&1 | head -n 1), $$(diff --version | head -n 1), $$(find --version | head -n 1)"; \
	test $$missing = 0

empty :=
space := $(empty) $(empty)

.PHONY: tool-versions
