# Tool commands

# Versions, which every stage stamp holds
SYNTHESIS_VERSION := $(shell gatesyn --version 2>&1 | grep -m 1 '^gatesyn')
LAYOUT_VERSION := $(shell laypnr --version 2>&1 | grep -m 1 'laypnr')
SIMULATOR_VERSION := $(shell poppy --version 2>&1 | head -n 1)
EQUIVALENCE_VERSION := $(shell eqcheck --version 2>&1 | head -n 1)

# Synthesis of one level, from the variables that the stage exports
# $(call run_synthesis,LOG)
run_synthesis = gatesyn tools/synth.tcl > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }

# One layout session in the router's Tcl
# $(call run_layout,SCRIPT,LOG)
run_layout = laypnr -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }

# Scripts of the router's own, which the layout stages source where present
export LAYOUT_HOOKS := $(CURDIR)/tools/hooks

include tools/equiv.mk
