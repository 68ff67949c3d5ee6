# Equivalence of one RTL design with another, from reset

RTL_EQUIVALENCE = $(PYTHON) tools/rtl_equivalence.py --synth $(SYNTH_TOOL) --checker $(EQCHECK_TOOL) --threads $(THREADS)
