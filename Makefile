# Razorbill-SCE build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Threads of every tool run
THREADS ?= 4

BUILD := build
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# Levels add themselves to LEVELS
LEVELS :=

.PHONY: all FORCE
all:

# The tools' command lines come from tools/tools.mk, the stage rules from
# flow/common/stages.mk. Each level has its own flow/LEVEL.mk, which sets its
# variables (named LEVEL_*, see tools/README.rst) and expands level_stages.
include tools/tools.mk
include flow/common/stages.mk
include $(sort $(wildcard flow/*.mk))

all: $(addsuffix -place,$(LEVELS))

FORCE:
