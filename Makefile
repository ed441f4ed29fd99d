# Huntsville-BVH key and sort engine
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all

# both levels to GDS with their hand-off views
all: handoff

include $(wildcard mk/*.mk)
