# Full sign-off of both levels: make signoff runs every part, whatever another part gave, and fails if any part fails

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-sort_slice signoff-bvh_sort

# The top's check of its levels reads the slice's run from build/signoff/sort_slice.
signoff-sort_slice: build/sort_slice/6_final.gds build/sort_slice/6_final.odb
	signoff run signoff/sort_slice.toml -j $(SIGNOFF_THREADS)

signoff-bvh_sort: build/bvh_sort/6_final.gds build/bvh_sort/6_final.odb
	signoff run signoff/bvh_sort.toml -j $(SIGNOFF_THREADS)

# the same runs on a layout already built: no stamp is looked at, so that one can go beside a make
# that builds the other level (two makes that hash the same stamp race on its temporary file)
.PHONY: run-signoff-sort_slice run-signoff-bvh_sort
run-signoff-sort_slice run-signoff-bvh_sort: run-signoff-%:
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS)

# make signoff: both levels' runs and the project's own checks (scan shift, clock groups, targets,
# flat timing). Every part runs whatever another part gave, each part's exit status is kept in
# build/signoff_status, and make signoff fails if any part failed. The slice's layout is built first;
# then the slice's run and own checks, which look at no stamp, go beside the make that builds the
# top's layout, and the top's run, which reads the slice's, follows both. Flat timing reads both runs' netlists and parasitics, so it comes last.
SIGNOFF_STATUS = build/signoff_status
SIGNOFF_SLICE_PARTS = run-signoff-sort_slice clock-groups-sort_slice targets-sort_slice scan-shift-sort_slice
SIGNOFF_TOP_PARTS = run-signoff-bvh_sort clock-groups-bvh_sort targets-bvh_sort scan-shift-bvh_sort flat-timing

signoff:
	@rm -rf $(SIGNOFF_STATUS); mkdir -p $(SIGNOFF_STATUS)
	@part() { if $(MAKE) --no-print-directory $$1; then echo 0 > $(SIGNOFF_STATUS)/$$1; \
	  else echo 1 > $(SIGNOFF_STATUS)/$$1; fi; }; \
	part slice-layout; \
	{ for name in $(SIGNOFF_SLICE_PARTS); do part $$name; done; } & \
	part top-layout; wait; \
	for name in $(SIGNOFF_TOP_PARTS); do part $$name; done
	@status=0; for name in slice-layout $(SIGNOFF_SLICE_PARTS) top-layout $(SIGNOFF_TOP_PARTS); do \
	  result=$$(cat $(SIGNOFF_STATUS)/$$name 2>/dev/null || echo missing); \
	  echo "make signoff: $$name $$( [ "$$result" = 0 ] && echo passed || echo "failed ($$result)")"; \
	  [ "$$result" = 0 ] || status=1; \
	done; exit $$status

.PHONY: slice-layout top-layout
slice-layout: build/sort_slice/6_final.gds build/sort_slice/6_final.odb $(SLICE_VIEWS)
top-layout: build/bvh_sort/6_final.gds build/bvh_sort/6_final.odb
