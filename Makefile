# Huntsville-BVH key and sort engine
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all

# both levels to GDS with their hand-off views
all: handoff

# the flow's variables first, since the back end's stages are expanded from them
include mk/flow.mk
include $(filter-out mk/flow.mk,$(wildcard mk/*.mk))
