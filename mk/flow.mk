# Physical flow through placement, for both levels (included by the top Makefile)

FLOW_THREADS ?= 8
export FLOW_THREADS
FLOW_STAGE = flow/run_stage.sh
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

.PHONY: FORCE_HASH
FORCE_HASH:

# Content stamps: a stage is redone when the hash of its inputs changes, whatever their dates.
# The stamp is rewritten only when the hash differs, so make sees no newer prerequisite otherwise.
# $(call flow_stamp,FILES)
define flow_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FLOW_COMMON = flow/common.tcl mk/flow.mk flow/run_stage.sh

# RTL of a level, as its config.mk lists it
flow_rtl = $(shell sed -n '/^export VERILOG_FILES/,/^$$/p' flow/$(1)/config.mk | grep -o 'rtl/[A-Za-z0-9_]*\.sv')

# synthesis in ORFS
SLICE_VIEWS = build/sort_slice/sort_slice.lef build/sort_slice/sort_slice_slow.lib \
  build/sort_slice/sort_slice_typ.lib build/sort_slice/sort_slice_fast.lib

build/sort_slice/stamps/synth.hash: FORCE_HASH
	$(call flow_stamp,flow/sort_slice/config.mk constraints/sort_slice_func.sdc $(call flow_rtl,sort_slice) mk/flow.mk)

build/bvh_sort/stamps/synth.hash: FORCE_HASH $(SLICE_VIEWS)
	$(call flow_stamp,flow/bvh_sort/config.mk constraints/bvh_sort_func.sdc $(call flow_rtl,bvh_sort) $(SLICE_VIEWS) mk/flow.mk)

build/%/1_synth.v: build/%/stamps/synth.hash
	MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$*/config.mk \
	  WORK_HOME=build/$*/orfs "DONT_USE_CELLS=$(FLOW_DONT_USE)" clean_synth synth \
	  > build/$*/synth.log 2>&1 || (tail -n 40 build/$*/synth.log; exit 1)
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt

# floorplan sizes, taken from the slice's first synthesis and then kept
.PHONY: floorplan-sizes
floorplan-sizes: build/sort_slice/1_synth.v
	FLOW_LEVEL=sort_slice openroad -exit -no_init -threads $(FLOW_THREADS) flow/size_floorplan.tcl

# own stages: floorplan, scan flops, power grid, placement
define flow_level
build/$(1)/stamps/floorplan.hash: FORCE_HASH build/$(1)/1_synth.v
	$$(call flow_stamp,build/$(1)/1_synth.v flow/floorplan_sizes.txt flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl flow/$(1)/config.mk $(FLOW_COMMON) $(2))
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.hash
	$(FLOW_STAGE) $(1) 2_floorplan flow/$(1)/floorplan.tcl

build/$(1)/stamps/scan.hash: FORCE_HASH build/$(1)/2_floorplan.odb
	$$(call flow_stamp,build/$(1)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
build/$(1)/2_scan.odb: build/$(1)/stamps/scan.hash
	$(FLOW_STAGE) $(1) 2_scan flow/scan_swap.tcl

build/$(1)/stamps/pdn.hash: FORCE_HASH build/$(1)/2_scan.odb
	$$(call flow_stamp,build/$(1)/2_scan.odb flow/$(1)/pdn.tcl $(FLOW_COMMON))
build/$(1)/2_pdn.odb: build/$(1)/stamps/pdn.hash
	$(FLOW_STAGE) $(1) 2_pdn flow/$(1)/pdn.tcl

build/$(1)/stamps/place.hash: FORCE_HASH build/$(1)/2_pdn.odb
	$$(call flow_stamp,build/$(1)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/$(1)/chains.tcl flow/$(1)/pins.tcl flow/$(1)/config.mk constraints/$(1)_func.sdc $(FLOW_COMMON))
build/$(1)/3_place.odb: build/$(1)/stamps/place.hash
	$(FLOW_STAGE) $(1) 3_place flow/place.tcl

build/$(1)/stamps/image.hash: FORCE_HASH build/$(1)/3_place.odb
	$$(call flow_stamp,build/$(1)/3_place.odb flow/save_image.tcl)
build/$(1)/place.png: build/$(1)/stamps/image.hash
	$(FLOW_STAGE) $(1) image flow/save_image.tcl

build/$(1)/stamps/floorplan-check.hash: FORCE_HASH build/$(1)/3_place.odb
	$$(call flow_stamp,build/$(1)/3_place.odb scripts/check_floorplan.tcl flow/floorplan_sizes.txt flow/$(1)/chains.tcl flow/$(1)/config.mk signoff/$(1).limits.toml)
build/$(1)/floorplan-check.ok: build/$(1)/stamps/floorplan-check.hash
	$(FLOW_STAGE) $(1) floorplan-check scripts/check_floorplan.tcl
	touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-image $(1)-check-floorplan
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_pdn.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-image: build/$(1)/place.png
$(1)-check-floorplan: build/$(1)/floorplan-check.ok
endef

$(eval $(call flow_level,sort_slice,))
$(eval $(call flow_level,bvh_sort,$(SLICE_VIEWS)))

# views of the routed slice for the top, one corner a session
# CI's early check of the top takes them from the placed slice instead (SLICE_VIEW_STAGE=3_place).
SLICE_VIEW_STAGE ?= 6_final
slice_view_inputs = build/sort_slice/$(SLICE_VIEW_STAGE).odb $(if $(filter 6_final,$(SLICE_VIEW_STAGE)),build/sort_slice/6_final.spef)
build/sort_slice/stamps/views.hash: FORCE_HASH $(slice_view_inputs)
	@mkdir -p $(@D)
	@{ echo $(SLICE_VIEW_STAGE); sha256sum $(slice_view_inputs) flow/views.tcl flow/corners.tcl constraints/sort_slice_func.sdc $(FLOW_COMMON); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(SLICE_VIEWS) &: build/sort_slice/stamps/views.hash
	FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE) FLOW_VIEW_CORNER=SS $(FLOW_STAGE) sort_slice views_slow flow/views.tcl
	FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE) FLOW_VIEW_CORNER=TT $(FLOW_STAGE) sort_slice views_typ flow/views.tcl
	FLOW_VIEW_STAGE=$(SLICE_VIEW_STAGE) FLOW_VIEW_CORNER=FF $(FLOW_STAGE) sort_slice views_fast flow/views.tcl

.PHONY: sort_slice-views flow-place flow-ci
sort_slice-views: $(SLICE_VIEWS)

# both levels placed, with pictures and the floorplan check
flow-place: sort_slice-image bvh_sort-image sort_slice-check-floorplan bvh_sort-check-floorplan

# CI: the slice through global placement, whose flow checks stop it on a fault
flow-ci: sort_slice-place sort_slice-check-floorplan
