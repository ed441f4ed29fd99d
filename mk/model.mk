# Reference model, test vectors and protocol models

MODEL_BUILD ?= build/model
MODEL_TIME_LIMIT := 300
RUMUR_FLAGS := --threads 4
MODEL_CC := cc -O2 -mcx16 -pthread
PROTOCOL_MODELS := l2_read allocator

.PHONY: model vectors pass-cycles
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

# Murphi models; a run that finds an error or passes the time limit fails
model: $(foreach name,$(PROTOCOL_MODELS),$(MODEL_BUILD)/$(name).log)

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $<

$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_TIME_LIMIT) $(abspath $<) > $@.run 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states' $@.run | sed 's/^[[:space:]]*//') wall $$seconds s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -n 40 $@.run; exit 1; fi; \
	mv $@.run $@

# test vectors in tests/cases, checked against the model
vectors:
	python3 tests/cases/gen_cases.py
	python3 model/test_model.py

# pass cycle tables of the scatter path
pass-cycles:
	python3 model/scatter_model.py --out model/pass_cycles.txt
