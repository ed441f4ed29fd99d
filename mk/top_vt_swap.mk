# The top's Vt swap on its routed database, and the final stage that reads it
#
# The second ECO round's route (5_3_eco) left a few setup misses inside the lane allocator. R cells
# on the worst paths are swapped to their SL twins, which share their outline and pins, so that
# every wire is kept (flow/eco_vt_swap.tcl), and the top's final stage reads the result (5_3_vt).
#
# mk/backend.mk names the second round's database as the top's final source. The final stage's
# stamp and recipe are given again here, and make warns that they override those of mk/backend.mk.
# They stand in this file because every level's GDS stamp reads mk/backend.mk: an edit there would
# stream the slice's unchanged DEF again, with new timestamps in the GDS, and part the slice's GDS
# from the one that its sign-off read (run slice-signoff-9).
build/bvh_sort/stamps/vt_swap.hash: FORCE_HASH build/bvh_sort/5_3_eco.odb build/bvh_sort/5_3_eco.spef
	$(call flow_stamp,build/bvh_sort/5_3_eco.odb build/bvh_sort/5_3_eco.spef flow/eco_vt_swap.tcl constraints/bvh_sort_func.sdc $(BACKEND_COMMON))
build/bvh_sort/5_3_vt.odb: build/bvh_sort/stamps/vt_swap.hash
	$(FLOW_STAGE) bvh_sort 5_3_vt flow/eco_vt_swap.tcl

.PHONY: bvh_sort-vt-swap
bvh_sort-vt-swap: build/bvh_sort/5_3_vt.odb

build/bvh_sort/stamps/finish.hash: FORCE_HASH build/bvh_sort/5_3_vt.odb
	$(call flow_stamp,build/bvh_sort/5_3_vt.odb flow/finish.tcl constraints/bvh_sort_func.sdc $(BACKEND_COMMON))
build/bvh_sort/6_final.odb build/bvh_sort/6_final.def build/bvh_sort/6_final.v build/bvh_sort/6_final.spef &: build/bvh_sort/stamps/finish.hash
	FLOW_FINAL_SOURCE=5_3_vt $(FLOW_STAGE) bvh_sort 6_final flow/finish.tcl
