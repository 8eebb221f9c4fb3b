# Tool commands

# Synthesis
SYNTH_RUN     = gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version 2>&1)

# Place and route
PNR_RUN       = laypnr -no_init -no_splash -exit -threads 4
PNR_VERSION   = $(shell laypnr --version 2>&1)
PNR_DEF       = tools/write_def.tcl
# Hooks that flow stages source for the layout tool's own commands, and how they find them
PNR_HOOKS     = tools/route_repair.tcl tools/clock_tree.tcl
ECO_HOOKS     = tools/eco_netlist.tcl
PNR_ENV       = ROUTE_REPAIR_HOOK=tools/route_repair.tcl CLOCK_TREE_HOOK=tools/clock_tree.tcl ECO_NETLIST_HOOK=tools/eco_netlist.tcl

# Simulation, four-state
SIM_RUN       = poppy sim --threads 4 --build-threads 4
SIM_VERSION   = $(shell poppy --version 2>&1)

# Lint of the hand-written RTL
LINT_RUN      = gatesyn lint --rules chip --top ustka_rfe $(foreach model,$(CELL_MODELS) $(MACRO_MODELS),--ours $(model))

# Equivalence: the reference of the RTL, the job file and the proof
EQUIV_REF     = gatesyn ref --top ustka_rfe --hierarchical --threads 4 $(foreach library,$(EQUIV_LIBS),--lib $(library))
EQUIV_JOB     = python3 $(CURDIR)/tools/eqcheck_job.py
EQUIV_REMOVE_PORT = --remove-port
EQUIV_RUN     = eqcheck --config
EQUIV_VERSION = $(shell eqcheck --version 2>&1)
