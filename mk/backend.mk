# Physical flow after placement: clock tree, routing, final database, GDS and views

BACKEND_COMMON = flow/common.tcl flow/corners.tcl flow/run_stage.sh
KIT = $(FLOW_HOME)/platforms/asap7

# GDS of each level: the kit's cells, and for the top the routed slice. The SRAMs have no layout.
gds_cells = $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds
gds_lefs = $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
gds_sort_slice = $(gds_cells)
lefs_sort_slice = $(gds_lefs) $(KIT)/lef/fakeram_256x64.lef $(KIT)/lef/fakeram7_256x32.lef
gds_bvh_sort = $(gds_cells) build/sort_slice/6_final.gds
lefs_bvh_sort = $(gds_lefs) $(KIT)/lef/fakeram7_64x256.lef build/sort_slice/sort_slice.lef

define backend_level
build/$(1)/stamps/cts.hash: FORCE_HASH build/$(1)/3_place.odb
	$$(call flow_stamp,build/$(1)/3_place.odb flow/cts.tcl constraints/$(1)_func.sdc $(BACKEND_COMMON) $(2))
build/$(1)/4_cts.odb: build/$(1)/stamps/cts.hash
	$(3) $$(FLOW_STAGE) $(1) 4_cts flow/cts.tcl

build/$(1)/stamps/grt.hash: FORCE_HASH build/$(1)/4_cts.odb $(4)
	$$(call flow_stamp,build/$(1)/4_cts.odb flow/route.tcl constraints/$(1)_func.sdc $(BACKEND_COMMON) $(4))
build/$(1)/5_1_grt.odb: build/$(1)/stamps/grt.hash
	$$(FLOW_STAGE) $(1) 5_1_grt flow/route.tcl

build/$(1)/stamps/route.hash: FORCE_HASH build/$(1)/5_1_grt.odb
	$$(call flow_stamp,build/$(1)/5_1_grt.odb flow/detail_route.tcl flow/pin_columns.tcl $(BACKEND_COMMON))
build/$(1)/5_route.odb: build/$(1)/stamps/route.hash
	$$(FLOW_STAGE) $(1) 5_route flow/detail_route.tcl

# ECO on the routed database: the last repairs and an incremental route
# Each level's final stage reads the last round whose route has run to the end: the top its second
# round (5_3_eco), the slice its incremental round with its clock root nets routed again (5_5_clock,
# below, make sort_slice-eco-clock-root; runs slice-eco-5 and slice-eco-6). The top's incremental round has been timed (run top-eco-5) and its route has not
# run to the end (stopped in its second pass). The first round (flow/eco.tcl)
# serves the top only: at the slice its route needed the machine to itself and was stopped for memory
# (run slice-eco-2).
build/$(1)/stamps/extract.hash: FORCE_HASH build/$(1)/5_route.odb
	$$(call flow_stamp,build/$(1)/5_route.odb flow/extract.tcl $(BACKEND_COMMON))
build/$(1)/5_route.spef: build/$(1)/stamps/extract.hash
	$$(FLOW_STAGE) $(1) 5_route_extract flow/extract.tcl

build/$(1)/stamps/eco.hash: FORCE_HASH build/$(1)/5_route.odb build/$(1)/5_route.spef
	$$(call flow_stamp,build/$(1)/5_route.odb build/$(1)/5_route.spef build/$(1)/reports/route_drc.rpt flow/eco.tcl $(5) constraints/$(1)_func.sdc $(BACKEND_COMMON))
build/$(1)/5_2_eco.odb: build/$(1)/stamps/eco.hash
	$$(FLOW_STAGE) $(1) 5_2_eco flow/eco.tcl
	$(if $(5),$$(FLOW_STAGE) $(1) 5_2_eco_route flow/eco_route.tcl)

build/$(1)/stamps/finish.hash: FORCE_HASH build/$(1)/$(6).odb
	$$(call flow_stamp,build/$(1)/$(6).odb flow/finish.tcl constraints/$(1)_func.sdc $(BACKEND_COMMON))
build/$(1)/6_final.odb build/$(1)/6_final.def build/$(1)/6_final.v build/$(1)/6_final.spef &: build/$(1)/stamps/finish.hash
	FLOW_FINAL_SOURCE=$(6) $$(FLOW_STAGE) $(1) 6_final flow/finish.tcl

# The layer file finds its LEFs relative to the DEF's folder.
build/$(1)/stamps/gds.hash: FORCE_HASH build/$(1)/6_final.def
	$$(call flow_stamp,build/$(1)/6_final.def $$(gds_$(1)) $$(lefs_$(1)) mk/backend.mk)
build/$(1)/6_final.gds: build/$(1)/stamps/gds.hash
	$$(PYTHON_EXE) $$(FLOW_HOME)/util/generate_klayout_tech.py --template $$(KIT)/KLayout/asap7.lyt \
	  --output build/$(1)/klayout.lyt --reference-dir build/$(1) --lef-files $$(lefs_$(1))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(1) -rd in_def=build/$(1)/6_final.def -rd in_files="$$(gds_$(1))" \
	  -rd seal_file= -rd out_file=build/$(1)/6_final.part.gds -rd tech_file=build/$(1)/klayout.lyt -rd layer_map= \
	  -r $$(FLOW_HOME)/util/def2stream.py > build/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 20 build/$(1)/logs/6_gds.log; exit 1; }
	mv build/$(1)/6_final.part.gds $$@

build/$(1)/stamps/final-image.hash: FORCE_HASH build/$(1)/6_final.odb
	$$(call flow_stamp,build/$(1)/6_final.odb flow/save_image.tcl)
build/$(1)/final.png: build/$(1)/stamps/final-image.hash
	FLOW_IMAGE_STAGE=6_final $$(FLOW_STAGE) $(1) final-image flow/save_image.tcl

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-final $(1)-gds
$(1)-cts: build/$(1)/4_cts.odb
$(1)-grt: build/$(1)/5_1_grt.odb
$(1)-route: build/$(1)/5_route.odb
$(1)-eco: build/$(1)/5_2_eco.odb
$(1)-final: build/$(1)/6_final.odb build/$(1)/final.png
$(1)-gds: build/$(1)/6_final.gds
endef

$(eval $(call backend_level,sort_slice,,,,,5_5_clock))
# The top's ECO is routed in a stage of its own (flow/eco_route.tcl).
$(eval $(call backend_level,bvh_sort,$(SLICE_EARLY_VIEWS),$(TOP_EARLY_ENV),$(SLICE_VIEWS),flow/eco_route.tcl flow/pin_columns.tcl,5_3_eco))

# The top's second ECO round: repairs against the extraction of the first round's route, then a
# route of its own (flow/eco_second.tcl, flow/eco_route.tcl). The top's final stage reads it.
build/bvh_sort/stamps/eco_extract.hash: FORCE_HASH build/bvh_sort/5_2_eco.odb
	$(call flow_stamp,build/bvh_sort/5_2_eco.odb flow/extract.tcl $(BACKEND_COMMON))
build/bvh_sort/5_2_eco.spef: build/bvh_sort/stamps/eco_extract.hash
	FLOW_EXTRACT_SOURCE=5_2_eco $(FLOW_STAGE) bvh_sort 5_2_eco_extract flow/extract.tcl

build/bvh_sort/stamps/eco_second.hash: FORCE_HASH build/bvh_sort/5_2_eco.odb build/bvh_sort/5_2_eco.spef
	$(call flow_stamp,build/bvh_sort/5_2_eco.odb build/bvh_sort/5_2_eco.spef flow/eco_second.tcl flow/eco_procs.tcl flow/eco_route.tcl flow/pin_columns.tcl constraints/bvh_sort_func.sdc $(BACKEND_COMMON))
build/bvh_sort/5_3_eco.odb: build/bvh_sort/stamps/eco_second.hash
	$(FLOW_STAGE) bvh_sort 5_3_eco flow/eco_second.tcl
	FLOW_ECO_STAGE=5_3_eco $(FLOW_STAGE) bvh_sort 5_3_eco_route flow/eco_route.tcl

.PHONY: bvh_sort-eco-second
bvh_sort-eco-second: build/bvh_sort/5_3_eco.odb

# The incremental ECO round: repairs against the extraction of a routed database, timed again in a
# session of its own on the legalised cells, then a route of only the nets that it changed, every
# other wire kept (flow/eco_third.tcl, flow/eco_retime.tcl, flow/eco_route_incremental.tcl). At the
# top it is the third round, on the second round's route (5_3_eco); at the slice it reads the
# route (5_route).
build/bvh_sort/stamps/eco3_extract.hash: FORCE_HASH build/bvh_sort/5_3_eco.odb
	$(call flow_stamp,build/bvh_sort/5_3_eco.odb flow/extract.tcl $(BACKEND_COMMON))
build/bvh_sort/5_3_eco.spef: build/bvh_sort/stamps/eco3_extract.hash
	FLOW_EXTRACT_SOURCE=5_3_eco $(FLOW_STAGE) bvh_sort 5_3_eco_extract flow/extract.tcl

ECO_INCREMENTAL_FILES = flow/eco_procs.tcl flow/eco_third.tcl flow/eco_retime.tcl flow/eco_route_incremental.tcl \
  flow/pin_columns.tcl scripts/spef_merge.py $(BACKEND_COMMON)
# $(call eco_incremental,LEVEL,SOURCE)
define eco_incremental
build/$(1)/stamps/eco_incremental.hash: FORCE_HASH build/$(1)/$(2).odb build/$(1)/$(2).spef
	$$(call flow_stamp,build/$(1)/$(2).odb build/$(1)/$(2).spef $$(ECO_INCREMENTAL_FILES) constraints/$(1)_func.sdc)
build/$(1)/5_4_eco_timed.odb: build/$(1)/stamps/eco_incremental.hash
	$$(FLOW_STAGE) $(1) 5_4_eco flow/eco_third.tcl
	$$(FLOW_STAGE) $(1) 5_4_eco_retime flow/eco_retime.tcl

build/$(1)/stamps/eco_incremental_route.hash: FORCE_HASH build/$(1)/5_4_eco_timed.odb
	$$(call flow_stamp,build/$(1)/5_4_eco_timed.odb build/$(1)/5_4_eco_changed_insts.txt \
	  build/$(1)/5_4_eco_changed_nets.txt flow/eco_route_incremental.tcl flow/eco_procs.tcl flow/pin_columns.tcl \
	  $(BACKEND_COMMON))
build/$(1)/5_4_eco.odb: build/$(1)/stamps/eco_incremental_route.hash
	rm -f build/$(1)/5_4_eco_route_extra_nets.txt
	for try in 1 2 3 4; do \
	  status=0; $$(FLOW_STAGE) $(1) 5_4_eco_route flow/eco_route_incremental.tcl || status=$$$$?; \
	  if [ $$$$status -eq 0 ]; then break; fi; \
	  if [ $$$$status -ne 3 ] || [ $$$$try -eq 4 ]; then exit 1; fi; \
	done

# The router of the round mends kept wires in its later passes, and left the slice's clock root
# net open (run slice-signoff-5): the nets on the clock ports are routed again, every other wire
# kept (flow/eco_route_clock_root.tcl).
build/$(1)/stamps/eco_clock_root.hash: FORCE_HASH build/$(1)/5_4_eco.odb
	$$(call flow_stamp,build/$(1)/5_4_eco.odb flow/eco_route_clock_root.tcl flow/pin_columns.tcl $(BACKEND_COMMON))
build/$(1)/5_5_clock.odb: build/$(1)/stamps/eco_clock_root.hash
	$$(FLOW_STAGE) $(1) 5_5_clock flow/eco_route_clock_root.tcl

.PHONY: $(1)-eco-incremental $(1)-eco-incremental-timed $(1)-eco-clock-root
$(1)-eco-incremental-timed: build/$(1)/5_4_eco_timed.odb
$(1)-eco-incremental: build/$(1)/5_4_eco.odb
$(1)-eco-clock-root: build/$(1)/5_5_clock.odb
endef
$(eval $(call eco_incremental,bvh_sort,5_3_eco))
$(eval $(call eco_incremental,sort_slice,5_route))

# hand-off views of the top, one corner a session (the slice's are made for the top in mk/flow.mk)
TOP_VIEWS = build/bvh_sort/bvh_sort.lef build/bvh_sort/bvh_sort_slow.lib build/bvh_sort/bvh_sort_typ.lib \
  build/bvh_sort/bvh_sort_fast.lib
build/bvh_sort/stamps/views.hash: FORCE_HASH build/bvh_sort/6_final.odb build/bvh_sort/6_final.spef
	$(call flow_stamp,build/bvh_sort/6_final.odb build/bvh_sort/6_final.spef flow/views.tcl constraints/bvh_sort_func.sdc $(BACKEND_COMMON))
$(TOP_VIEWS) &: build/bvh_sort/stamps/views.hash
	FLOW_VIEW_CORNER=SS $(FLOW_STAGE) bvh_sort views_slow flow/views.tcl
	FLOW_VIEW_CORNER=TT $(FLOW_STAGE) bvh_sort views_typ flow/views.tcl
	FLOW_VIEW_CORNER=FF $(FLOW_STAGE) bvh_sort views_fast flow/views.tcl

.PHONY: views layout
views: $(SLICE_VIEWS) $(TOP_VIEWS)
layout: sort_slice-gds bvh_sort-gds sort_slice-final bvh_sort-final views
