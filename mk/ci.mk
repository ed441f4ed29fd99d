# Landing checks (README: make ci)

CI_OUT = build/signoff-ci
SIGNOFF_JOBS ?= 8

.PHONY: ci-checks ci-function ci-flow ci-early

ci-checks: ci-function ci-flow ci-early

# bench and mutants on the RTL; the slice is tested where it stands in the top
ci-function:
	signoff run signoff/sort_slice.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(CI_OUT)/sort_slice-function
	signoff run signoff/bvh_sort.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bvh_sort-function

# the slice through global placement, then the floorplan and scan targets
ci-flow:
	$(MAKE) flow-ci

# constraints and taps: the placed slice, and the top synthesized against the placed slice's views
ci-early: ci-flow
	$(MAKE) SLICE_EARLY_STAGE=3_place bvh_sort-synth
	signoff run signoff/sort_slice.toml --early build/sort_slice/3_place.odb -j $(SIGNOFF_JOBS) --out $(CI_OUT)/sort_slice-early
	signoff run signoff/bvh_sort.toml --early build/bvh_sort/1_synth.v -D slice_views=build/sort_slice/early -j $(SIGNOFF_JOBS) --out $(CI_OUT)/bvh_sort-early
