# Huntsville-BVH key and sort engine
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all ci early check-floorplan signoff signoff-slice signoff-top

all:

include $(wildcard mk/*.mk)

# per-landing checks
ci:
	.ci/run
