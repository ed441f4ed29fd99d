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

# views of the slice for the top
# The top is synthesized, placed and clocked on views of the slice's clock-tree database (early), so
# that it can run beside the slice's detailed route. Its global route and every later stage read the
# routed slice's views, and its repair there takes up the difference. CI's early check of the top
# takes the early views from the placed slice (SLICE_EARLY_STAGE=3_place).
SLICE_VIEWS = build/sort_slice/sort_slice.lef build/sort_slice/sort_slice_slow.lib \
  build/sort_slice/sort_slice_typ.lib build/sort_slice/sort_slice_fast.lib
SLICE_EARLY = build/sort_slice/early
SLICE_EARLY_VIEWS = $(SLICE_EARLY)/sort_slice.lef $(SLICE_EARLY)/sort_slice_slow.lib \
  $(SLICE_EARLY)/sort_slice_typ.lib $(SLICE_EARLY)/sort_slice_fast.lib
SLICE_EARLY_STAGE ?= 4_cts
TOP_EARLY_ENV = SLICE_VIEW_DIR=$(SLICE_EARLY)

# synthesis in ORFS
build/sort_slice/stamps/synth.hash: FORCE_HASH
	$(call flow_stamp,flow/sort_slice/config.mk constraints/sort_slice_func.sdc $(call flow_rtl,sort_slice) mk/flow.mk)

build/bvh_sort/stamps/synth.hash: FORCE_HASH $(SLICE_EARLY_VIEWS)
	$(call flow_stamp,flow/bvh_sort/config.mk constraints/bvh_sort_func.sdc $(call flow_rtl,bvh_sort) $(SLICE_EARLY_VIEWS) mk/flow.mk)

build/%/1_synth.v: build/%/stamps/synth.hash
	$(if $(filter bvh_sort,$*),$(TOP_EARLY_ENV)) MAKEFLAGS= $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$*/config.mk \
	  WORK_HOME=build/$*/orfs "DONT_USE_CELLS=$(FLOW_DONT_USE)" clean_synth synth \
	  > build/$*/synth.log 2>&1 || (tail -n 40 build/$*/synth.log; exit 1)
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/synth_stat.txt

# floorplan sizes from the slice's synthesis, kept in the repository
.PHONY: floorplan-sizes
floorplan-sizes: build/sort_slice/1_synth.v
	FLOW_LEVEL=sort_slice openroad -exit -no_init -threads $(FLOW_THREADS) flow/size_floorplan.tcl

# own stages: floorplan, scan flops, power grid, placement
define flow_level
build/$(1)/stamps/floorplan.hash: FORCE_HASH build/$(1)/1_synth.v
	$$(call flow_stamp,build/$(1)/1_synth.v flow/floorplan_sizes.txt flow/$(1)/floorplan.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/straps.tcl) flow/$(1)/config.mk $(FLOW_COMMON) $(2))
build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan.hash
	$(3) $(FLOW_STAGE) $(1) 2_floorplan flow/$(1)/floorplan.tcl

build/$(1)/stamps/scan.hash: FORCE_HASH build/$(1)/2_floorplan.odb
	$$(call flow_stamp,build/$(1)/2_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON))
build/$(1)/2_scan.odb: build/$(1)/stamps/scan.hash
	$(3) $(FLOW_STAGE) $(1) 2_scan flow/scan_swap.tcl

build/$(1)/stamps/pdn.hash: FORCE_HASH build/$(1)/2_scan.odb
	$$(call flow_stamp,build/$(1)/2_scan.odb flow/$(1)/pdn.tcl $(wildcard flow/$(1)/straps.tcl) $(FLOW_COMMON))
build/$(1)/2_pdn.odb: build/$(1)/stamps/pdn.hash
	$(3) $(FLOW_STAGE) $(1) 2_pdn flow/$(1)/pdn.tcl

build/$(1)/stamps/place.hash: FORCE_HASH build/$(1)/2_pdn.odb
	$$(call flow_stamp,build/$(1)/2_pdn.odb flow/place.tcl flow/scan_stitch.tcl flow/checks.tcl flow/$(1)/chains.tcl flow/$(1)/pins.tcl $(wildcard flow/$(1)/straps.tcl) flow/$(1)/config.mk constraints/$(1)_func.sdc $(FLOW_COMMON))
build/$(1)/3_place.odb: build/$(1)/stamps/place.hash
	$(3) $(FLOW_STAGE) $(1) 3_place flow/place.tcl

build/$(1)/stamps/image.hash: FORCE_HASH build/$(1)/3_place.odb
	$$(call flow_stamp,build/$(1)/3_place.odb flow/save_image.tcl)
build/$(1)/place.png: build/$(1)/stamps/image.hash
	$(3) $(FLOW_STAGE) $(1) image flow/save_image.tcl

build/$(1)/stamps/floorplan-check.hash: FORCE_HASH build/$(1)/3_place.odb
	$$(call flow_stamp,build/$(1)/3_place.odb scripts/check_floorplan.tcl flow/floorplan_sizes.txt flow/$(1)/chains.tcl flow/$(1)/config.mk signoff/$(1).limits.toml)
build/$(1)/floorplan-check.ok: build/$(1)/stamps/floorplan-check.hash
	$(3) $(FLOW_STAGE) $(1) floorplan-check scripts/check_floorplan.tcl
	touch $$@

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-image $(1)-check-floorplan
$(1)-synth: build/$(1)/1_synth.v
$(1)-floorplan: build/$(1)/2_pdn.odb
$(1)-place: build/$(1)/3_place.odb
$(1)-image: build/$(1)/place.png
$(1)-check-floorplan: build/$(1)/floorplan-check.ok
endef

$(eval $(call flow_level,sort_slice,))
$(eval $(call flow_level,bvh_sort,$(SLICE_EARLY_VIEWS),$(TOP_EARLY_ENV)))

# slice views, one corner a session
# $(call slice_views,STAMP,STAGE,INPUTS,FOLDER,VIEWS)
define slice_views
build/sort_slice/stamps/$(1).hash: FORCE_HASH $(3)
	@mkdir -p $$(@D)
	@{ echo $(2); sha256sum $(3) flow/views.tcl flow/corners.tcl constraints/sort_slice_func.sdc $(FLOW_COMMON); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
$(5) &: build/sort_slice/stamps/$(1).hash
	FLOW_VIEW_DIR=$(4) FLOW_VIEW_STAGE=$(2) FLOW_VIEW_CORNER=SS $(FLOW_STAGE) sort_slice $(1)_slow flow/views.tcl
	FLOW_VIEW_DIR=$(4) FLOW_VIEW_STAGE=$(2) FLOW_VIEW_CORNER=TT $(FLOW_STAGE) sort_slice $(1)_typ flow/views.tcl
	FLOW_VIEW_DIR=$(4) FLOW_VIEW_STAGE=$(2) FLOW_VIEW_CORNER=FF $(FLOW_STAGE) sort_slice $(1)_fast flow/views.tcl
endef
$(eval $(call slice_views,views,6_final,build/sort_slice/6_final.odb build/sort_slice/6_final.spef,build/sort_slice,$(SLICE_VIEWS)))
$(eval $(call slice_views,early-views,$(SLICE_EARLY_STAGE),build/sort_slice/$(SLICE_EARLY_STAGE).odb,$(SLICE_EARLY),$(SLICE_EARLY_VIEWS)))

.PHONY: sort_slice-views sort_slice-early-views flow-place flow-ci
sort_slice-views: $(SLICE_VIEWS)
sort_slice-early-views: $(SLICE_EARLY_VIEWS)

# both levels placed, with pictures and the floorplan check
flow-place: sort_slice-image bvh_sort-image sort_slice-check-floorplan bvh_sort-check-floorplan

# CI: the slice through global placement, whose flow checks stop it on a fault
flow-ci: sort_slice-place sort_slice-check-floorplan
