# Synthesis, layout and equivalence tools

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
EQCHECK_TOOL ?= eqcheck

# Synthesis runs tools/synth.tcl with the design's settings in the environment
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout scripts are OpenROAD Tcl, run one stage a session. The tool's own
# commands are reached through the procs of PNR_HOOKS.
PNR_HOOKS ?= tools/$(PNR_TOOL).tcl
PNR = PNR_HOOKS=$(PNR_HOOKS) $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Equivalence of a layout netlist against the RTL, with scan held off
EQUIVALENCE = $(PYTHON) tools/equivalence.py --synth $(SYNTH_TOOL) --checker $(EQCHECK_TOOL) --threads $(THREADS)

# Register pins at which a patched netlist differs from the frozen one
ECO_POINTS = $(PYTHON) tools/eco_points.py --checker $(EQCHECK_TOOL) --threads $(THREADS)
