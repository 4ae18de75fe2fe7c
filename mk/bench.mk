PYTHON ?= python3
VERILATOR ?= verilator
TEST ?= workload
BENCH_TESTS := workload latency chroma edges tiles reorder framing regs reset_core reset_cfg slow scan_reset
BENCH_PERIOD ?= 1.0
BENCH_SEED ?= 1
BENCH_THREADS ?= 4
BENCH_PLUSARGS ?=
BENCH_DIR ?= build/tb
BENCH_TOP := tnr_tb
BENCH_SOURCES := tb/tnr_tb.sv

# design files as design.json lists them, the SRAM models the wrappers instantiate and the clock gate cell model
BENCH_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_MODELS ?= $(wildcard tb/models/*.sv) tests/models/icg_model.sv
BENCH_BIN := $(BENCH_DIR)/obj/V$(BENCH_TOP)

.PHONY: bench bench-all bench-build

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES) mk/bench.mk
	@test -n "$(BENCH_RTL)" || { echo "no design files: design.json is missing or lists none"; exit 1; }
	@mkdir -p $(BENCH_DIR)/obj
	$(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
		-j $(BENCH_THREADS) --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -o V$(BENCH_TOP) \
		$(BENCH_RTL) $(BENCH_MODELS) $(BENCH_SOURCES)

# a run passes when its last line before Verilator's own report is BENCH PASS
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@start=$$(date +%s.%N); \
	$(BENCH_BIN) +verilator+seed+$(BENCH_SEED) +test=$(TEST) $(BENCH_PLUSARGS) +period_ns=$(BENCH_PERIOD) \
		> $(BENCH_DIR)/logs/$(TEST).log 2>&1; \
	code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep -E '^(FIGURE|BENCH FAIL)' $(BENCH_DIR)/logs/$(TEST).log; \
	last=$$(grep -v -E '^- |^FIGURE ' $(BENCH_DIR)/logs/$(TEST).log | grep -v '^\s*$$' | tail -n 1); \
	printf '%-12s %6.2f s  %s\n' $(TEST) $$seconds "$$last"; \
	test $$code -eq 0 && test "$$last" = "BENCH PASS" && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' $(BENCH_DIR)/logs/$(TEST).log

bench-all: $(BENCH_BIN)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) bench TEST=$$test || failed=1; \
	done; \
	exit $$failed
