# Tool commands of the flow; the Makefile includes this file

SYNTH_TOOL_FILES := tools/tools.mk tools/synth.tcl
LAYOUT_TOOL_FILES := tools/tools.mk tools/pnr_hooks.tcl

# Synthesis: the script reads its settings from the environment
SYNTH_EFFORT ?= medium
SYNTHESIZE = SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) gatesyn tools/synth.tcl

# Layout: one stage script a run
LAYOUT = laypnr -exit -threads $(THREADS)
PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# Equivalence of the routed netlist and the RTL, with the synthesis stages as hints
EQUIVALENCE_WALL_S ?= 1800
EQUIVALENCE = $(PYTHON) tools/equivalence.py --threads $(THREADS) --wall $(EQUIVALENCE_WALL_S)

# Simulation: work folder, top, seed, then sources and plusargs
SIMULATE_TOOL_FILES := tools/tools.mk tools/simulate.sh
SIMULATE = bash $(CURDIR)/tools/simulate.sh
