# Huntsville-BVH key and sort engine
SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all

all: flow-place

include $(wildcard mk/*.mk)
