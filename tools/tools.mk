# How make runs each tool. The rest of the build names only these variables.

THREADS ?= 8

# Synthesis: the script reads its level from the SYNTH_* variables of the environment.
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN    = $(SYNTH) --run-record $(dir $@)logs/synth.record.json $(SYNTH_SCRIPT)

# Place and route: each flow stage is one Tcl file run in a fresh session.
PNR          = laypnr
PNR_RUN      = $(PNR) -threads $(THREADS) -no_splash -exit
PNR_HOOKS    = $(CURDIR)/tools/hooks

# Simulation and equivalence. SIM_BENCH runs a self-checking bench whose top is its argument, with
# the sources and plusargs that follow the call.
SIM          = poppy
SIM_RUN      = $(SIM) sim
SIM_BENCH    = $(SIM_RUN) $(SIM_OPTIONS) --top $(1)
EQUIV        = eqcheck
EQUIV_RUN    = $(EQUIV) --config

# Pictures and views that the open tools read
OPENROAD     = openroad
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit

# Gate-level scan shift of a stitched netlist
SCAN_SIM     = $(CURDIR)/tools/scan_sim.sh

# Four-state and latency runs of the routed netlists. A random known start stands in for silicon's
# power-up state where an unreset register would otherwise stay unknown.
SIM_OPTIONS      = --threads 4 --build-threads 4
SIM_RANDOM_START = -initreg random:1
