# Full sign-off of both levels: make -k signoff runs every part and fails if any part fails

SIGNOFF_THREADS ?= 8

.PHONY: signoff signoff-sort_slice signoff-bvh_sort

# The top's check of its levels reads the slice's run from build/signoff/sort_slice.
signoff-sort_slice: build/sort_slice/6_final.gds build/sort_slice/6_final.odb
	signoff run signoff/sort_slice.toml -j $(SIGNOFF_THREADS)

signoff-bvh_sort: build/bvh_sort/6_final.gds build/bvh_sort/6_final.odb
	signoff run signoff/bvh_sort.toml -j $(SIGNOFF_THREADS)

# the project's own checks follow: scan shift, clock groups, targets and flat timing
signoff: signoff-sort_slice signoff-bvh_sort scan-shift-sort_slice scan-shift-bvh_sort clock-groups-sort_slice \
  clock-groups-bvh_sort targets-sort_slice targets-bvh_sort flat-timing
