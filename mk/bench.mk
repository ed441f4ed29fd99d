# Top-level testbench on the RTL

BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.9375
BENCH_JOBS ?= 4
BENCH_RUNS := workload keys63 counts backpressure axi errors core_reset apb_reset apb special resets_random
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog

BENCH_RTL := rtl/bvh_pkg.sv $(filter-out rtl/bvh_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_TB := tb/bvh_sort_tb.sv tb/l2_memory_model.sv tb/axi_read_checker.sv tb/emit_checker.sv tb/apb_master.sv
BENCH_MODELS := tb/models/fakeram7_64x256.sv $(BENCH_BUILD)/fakeram_256x64.v $(BENCH_BUILD)/fakeram7_256x32.v \
	$(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: bench

# The kit's fakeram models OR each write into the old word, so a corrected copy is simulated.
$(BENCH_BUILD)/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	sed -E 's/(<= *\(?wd_in\)?) *\| *\(?mem\[addr_in\]\)? *;/\1;/' $< > $@

$(BENCH_BUILD)/obj/bench: $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(BENCH_JOBS) \
		--top-module bvh_sort_tb --Mdir $(BENCH_BUILD)/obj -o bench $^ > $(BENCH_BUILD)/build.log 2>&1 \
		|| { grep -m 10 '%Error' $(BENCH_BUILD)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and it printed no BENCH FAIL.
bench: $(BENCH_BUILD)/obj/bench
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_BUILD)/$$run.log; \
		$(BENCH_BUILD)/obj/bench +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		last=$$(grep -v -e '^-' -e '^FIGURE' -e '^ *$$' $$log | tail -n 1); \
		cpu=$$(grep -o 'cpu [0-9.]* s' $$log); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
			echo "$$run: pass ($$cpu)"; \
		else \
			echo "$$run: FAIL ($$cpu), see $$log"; grep -m 5 'BENCH FAIL' $$log; failed=1; \
		fi; \
	done; \
	exit $$failed
