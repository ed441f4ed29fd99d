# Hand-off set of each level: GDS, abstract LEF, Liberty by corner, netlist, SPEF and the SDC of each mode

.PHONY: handoff

handoff: layout
	for level in sort_slice bvh_sort; do \
	  mkdir -p build/handoff/$$level; \
	  cp build/$$level/6_final.gds build/$$level/6_final.v build/$$level/6_final.spef build/$$level/$$level.lef \
	    build/$$level/$${level}_slow.lib build/$$level/$${level}_typ.lib build/$$level/$${level}_fast.lib \
	    constraints/$${level}_func.sdc constraints/$${level}_shift.sdc build/handoff/$$level/; \
	done
