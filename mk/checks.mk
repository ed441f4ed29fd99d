# The project's own checks on a finished level: scan shift, clock groups, flat timing and targets

CHECKS_OUT ?= build/checks
CHECKS_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff

.PHONY: scan-shift-sort_slice scan-shift-bvh_sort clock-groups-sort_slice clock-groups-bvh_sort flat-timing \
  targets-sort_slice targets-bvh_sort

# scan shift through every chain of a final netlist (SCAN_NETLIST and SCAN_SLICE_NETLIST replace them)
scan-shift-sort_slice scan-shift-bvh_sort: scan-shift-%:
	python3 scripts/scan_shift.py --level $* --netlist $(or $(SCAN_NETLIST),build/$*/6_final.v) \
	  --slice-netlist $(or $(SCAN_SLICE_NETLIST),build/sort_slice/6_final.v) \
	  --work $(CHECKS_OUT)/$*/scan_shift --threads $(CHECKS_THREADS)

# Clock latency by register group, SS and FF in a session each, on the latest database after the tree
# (CLOCK_DB replaces it).
clock-groups-sort_slice clock-groups-bvh_sort: clock-groups-%:
	@mkdir -p $(CHECKS_OUT)/$*
	@database=$(CLOCK_DB); \
	if [ -z "$$database" ]; then \
	  for stage in 6_final 5_route 4_cts; do \
	    if [ -f build/$*/$$stage.odb ]; then database=build/$*/$$stage.odb; break; fi; \
	  done; \
	fi; \
	if [ -z "$$database" ]; then echo "CLOCK GROUPS FAIL: $*: no database after the clock tree in build/$*"; exit 1; fi; \
	echo "database $$database"; \
	pids=""; \
	for corner in SS FF; do \
	  FLOW_LEVEL=$* CLOCK_CORNER=$$corner CLOCK_DB=$$database CLOCK_REPORT=$(CHECKS_OUT)/$*/clock_groups_$$corner.rpt \
	    /usr/bin/time -f "%e s, %M KB" -o $(CHECKS_OUT)/$*/clock_groups_$$corner.time \
	    openroad -exit -no_init -threads 1 scripts/clock_groups.tcl > $(CHECKS_OUT)/$*/clock_groups_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in SS FF; do \
	  sed -n '/^clock groups of/,$$p' $(CHECKS_OUT)/$*/clock_groups_$$corner.log | grep -v '^step '; \
	  echo "time $$(tail -n 1 $(CHECKS_OUT)/$*/clock_groups_$$corner.time)"; \
	  grep -q '^CLOCK GROUPS PASS' $(CHECKS_OUT)/$*/clock_groups_$$corner.log || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
	  grep -h -E 'CLOCK GROUPS FAIL|Error' $(CHECKS_OUT)/$*/clock_groups_*.log | head -n 10; \
	  echo "CLOCK GROUPS FAIL: $*"; exit 1; \
	fi; \
	echo "CLOCK GROUPS PASS: $* at SS and FF"

# flat timing of the top with the slices' netlists and parasitics, from the sign-off runs when both
# levels have one, otherwise from the flow's final files. The choice is made when the recipe runs,
# since make's file cache may not see sign-off runs made earlier in the same invocation.
flat_pick = $$( if [ -f $(SIGNOFF_OUT)/bvh_sort/layout/final.v ] && [ -f $(SIGNOFF_OUT)/sort_slice/layout/final.v ]; \
  then echo $(1); else echo $(2); fi )

flat-timing:
	FLAT_TOP_NETLIST=$(or $(FLAT_TOP_NETLIST),$(call flat_pick,$(SIGNOFF_OUT)/bvh_sort/layout/final.v,build/bvh_sort/6_final.v)) \
	  FLAT_SLICE_NETLIST=$(or $(FLAT_SLICE_NETLIST),$(call flat_pick,$(SIGNOFF_OUT)/sort_slice/layout/final.v,build/sort_slice/6_final.v)) \
	  FLAT_TOP_SPEF=$(or $(FLAT_TOP_SPEF),$(call flat_pick,$(SIGNOFF_OUT)/bvh_sort/parasitics/CORNER.spef,build/bvh_sort/6_final.spef)) \
	  FLAT_SLICE_SPEF=$(or $(FLAT_SLICE_SPEF),$(call flat_pick,$(SIGNOFF_OUT)/sort_slice/parasitics/CORNER.spef,build/sort_slice/6_final.spef)) \
	  scripts/flat_timing.sh $(CHECKS_OUT)/flat_timing

# floorplan and project targets on the final database (TARGETS_DB replaces it); the top's clock
# targets read both levels' clock groups reports
targets-sort_slice targets-bvh_sort: targets-%:
	@mkdir -p $(CHECKS_OUT)/$*
	@FLOW_LEVEL=$* FLOW_CHECK_DB=$(or $(TARGETS_DB),build/$*/6_final.odb) FLOW_CHECK_TARGETS=1 \
	  FLOW_CHECK_CLOCKS=$(CHECKS_OUT) /usr/bin/time -f "%e s, %M KB" -o $(CHECKS_OUT)/$*/targets.time \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > $(CHECKS_OUT)/$*/targets.log 2>&1; \
	status=$$?; \
	grep -E '^(utilization|north|south|spine|keep-out|patches|SLVT|synthesis|clock groups|l2_|emit_|slice-facing|FLOORPLAN|TARGETS|Error)' \
	  $(CHECKS_OUT)/$*/targets.log; \
	echo "time $$(tail -n 1 $(CHECKS_OUT)/$*/targets.time)"; \
	if [ $$status -ne 0 ] || ! grep -q '^TARGETS CHECK PASS' $(CHECKS_OUT)/$*/targets.log; then \
	  grep -q '^TARGETS CHECK FAIL' $(CHECKS_OUT)/$*/targets.log || echo "TARGETS CHECK FAIL: $*, see $(CHECKS_OUT)/$*/targets.log"; \
	  exit 1; \
	fi
