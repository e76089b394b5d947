# Top-level testbench outside sign-off: every run in Verilator, or chosen runs in Poppy
BENCH_BUILD   := $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_TOP     := cassino_are_tb
BENCH_FILES   := $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(RTL_FILES)) \
                 $(wildcard sim/*.sv) tb/$(BENCH_TOP).sv
BENCH_PERIOD  := +period_ns=0.667
BENCH_TESTS   ?= workload fp_corners

.PHONY: bench-cases bench-verilator bench-poppy lanes8

# Stale cases fail: the committed files must be what the generator writes from the current model
bench-cases:
	@mkdir -p $(BENCH_BUILD)/cases
	python3 tests/cases/make_cases.py --out $(BENCH_BUILD)/cases
	@for f in $(BENCH_BUILD)/cases/*.hex; do cmp $$f tests/cases/$$(basename $$f) || exit 1; done

# Each run is one plusargs entry of design.json, as sign-off runs them
bench-verilator:
	@mkdir -p $(BENCH_BUILD)
	rm -rf $(BENCH_BUILD)/verilator
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal --top-module $(BENCH_TOP) \
	  -Mdir $(BENCH_BUILD)/verilator $(BENCH_FILES) > $(BENCH_BUILD)/verilator.log 2>&1
	@python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | \
	while read args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  $(BENCH_BUILD)/verilator/V$(BENCH_TOP) $$args $(BENCH_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1; \
	  printf '%-60s %s\n' "$$name" "$$(grep -h 'BENCH' $(BENCH_BUILD)/$$name.log | tail -1)"; \
	done | tee $(BENCH_BUILD)/summary.txt
	@! grep -q -v 'BENCH PASS' $(BENCH_BUILD)/summary.txt

# Four-state runs, from X in every flop until the resets act
bench-poppy:
	@mkdir -p $(BENCH_BUILD)
	@for test in $(BENCH_TESTS); do \
	  poppy sim --threads $(BENCH_THREADS) --timescale 1ns/1ps --top $(BENCH_TOP) $(BENCH_FILES) \
	    +test=$$test $(BENCH_PERIOD) > $(BENCH_BUILD)/poppy_$$test.log 2>&1; \
	  printf '%-20s %s\n' "$$test" "$$(grep -h 'BENCH' $(BENCH_BUILD)/poppy_$$test.log | tail -1)"; \
	  grep -q 'BENCH PASS' $(BENCH_BUILD)/poppy_$$test.log || exit 1; \
	done

# The testbench's workload, FP corners, sizes and back-to-back runs on the design built with
# LANES = 8, and the LATENCY register against the specification's 8-lane value
LANES8_BUILD ?= $(BUILD)/lanes8
LANES8_JOBS  ?= 4

lanes8:
	python3 tests/lanes8/lanes8.py --build $(LANES8_BUILD) --jobs $(LANES8_JOBS)

# Stream rate over many round-0 orders: the workload run in Poppy at STREAM_SEEDS seeds of
# STREAM_ORDERS orders each, and the lowest rate over all orders against the 98% floor
STREAM_BUILD      ?= $(BUILD)/stream_rate
STREAM_SEEDS      ?= 16
STREAM_FIRST_SEED ?= 1
STREAM_ORDERS     ?= 128
STREAM_JOBS       ?= 4

.PHONY: stream-rate
stream-rate:
	@mkdir -p $(STREAM_BUILD)
	@rm -f $(STREAM_BUILD)/seed_*.log
	@seq $(STREAM_FIRST_SEED) $$(( $(STREAM_FIRST_SEED) + $(STREAM_SEEDS) - 1 )) | xargs -P $(STREAM_JOBS) -I{} \
	  sh -c 'poppy sim --threads 1 --timescale 1ns/1ps --top $(BENCH_TOP) $(BENCH_FILES) +test=workload \
	    +orders=$(STREAM_ORDERS) $(BENCH_PERIOD) --seed {} > $(STREAM_BUILD)/seed_{}.log 2>&1 || true'
	python3 tests/stream_rate/summary.py $(STREAM_BUILD) --seeds $(STREAM_SEEDS) --first-seed $(STREAM_FIRST_SEED) \
	  --orders $(STREAM_ORDERS)
