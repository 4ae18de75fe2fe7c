IVERILOG ?= iverilog
VVP ?= vvp
YOSYS ?= yosys
OPENROAD ?= openroad

# four-state reset simulation
RESET_BUILD ?= build/checks/reset
RESET_BAD_BUILD := build/checks/reset_bad
RESET_RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RESET_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv tests/models/icg_model.sv
RESET_SOURCES := tests/reset/reset_tb.sv tests/reset/read_rtl.tcl tests/reset/reset_flops.py

.PHONY: check-reset-x check-reset-x-bad pointer-loop pointer-loop-bad

check-reset-x:
	@fail() { echo "RESET-X FAIL: $$1"; exit 1; }; \
	test -n "$(RESET_RTL)" || fail "design.json is missing or lists no design files"; \
	for file in $(RESET_RTL) $(RESET_MODELS) $(RESET_SOURCES); do \
		test -f $$file || fail "missing $$file"; \
	done; \
	start=$$(date +%s.%N); \
	rm -rf $(RESET_BUILD) && mkdir -p $(RESET_BUILD); \
	RESET_BUILD=$(RESET_BUILD) RESET_RTL="$(RESET_RTL)" RESET_MODELS="$(RESET_MODELS)" \
		$(YOSYS) -q -l $(RESET_BUILD)/read.log -c tests/reset/read_rtl.tcl > /dev/null \
		|| fail "Yosys could not read the RTL, see $(RESET_BUILD)/read.log"; \
	$(PYTHON) tests/reset/reset_flops.py $(RESET_BUILD)/tnr_read.json $(RESET_BUILD)/reset_flops.svh \
		|| fail "no list of reset flops"; \
	$(IVERILOG) -g2012 -s reset_tb -I $(RESET_BUILD) -o $(RESET_BUILD)/reset_tb.vvp \
		$(RESET_BUILD)/tnr_read.v $(RESET_MODELS) tests/reset/reset_tb.sv > $(RESET_BUILD)/compile.log 2>&1 \
		|| { cat $(RESET_BUILD)/compile.log; fail "Icarus could not compile the bench"; }; \
	timeout 600 $(VVP) -n $(RESET_BUILD)/reset_tb.vvp > $(RESET_BUILD)/sim.log 2>&1; \
	code=$$?; \
	grep ' ns: ' $(RESET_BUILD)/sim.log | head -n 20; \
	printf 'check-reset-x took %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	grep '^RESET-X' $(RESET_BUILD)/sim.log || fail "no result line in $(RESET_BUILD)/sim.log, simulation code $$code"; \
	test $$code -eq 0 && grep -q '^RESET-X PASS' $(RESET_BUILD)/sim.log

# the same check on a clock gate that ignores force_open, so gated groups never see the reset
check-reset-x-bad:
	@mkdir -p $(RESET_BAD_BUILD)
	@sed 's/assign open = enable | force_open;/assign open = enable;/' rtl/tnr_clock_gate.sv \
		> $(RESET_BAD_BUILD)/tnr_clock_gate.sv
	@! cmp -s rtl/tnr_clock_gate.sv $(RESET_BAD_BUILD)/tnr_clock_gate.sv \
		|| { echo "CHECK-RESET-X-BAD FAIL: sed left the clock gate unchanged"; exit 1; }
	@if $(MAKE) --no-print-directory check-reset-x RESET_BUILD=$(RESET_BAD_BUILD)/run \
		RESET_RTL="$(subst rtl/tnr_clock_gate.sv,$(RESET_BAD_BUILD)/tnr_clock_gate.sv,$(RESET_RTL))"; then \
		echo "CHECK-RESET-X-BAD FAIL: the check passed on a clock gate that ignores force_open"; exit 1; \
	fi
	@grep -q '^RESET-X FAIL' $(RESET_BAD_BUILD)/run/sim.log \
		|| { echo "CHECK-RESET-X-BAD FAIL: the check failed before its simulation ended"; exit 1; }
	@echo "CHECK-RESET-X-BAD PASS: the check fails on a clock gate that ignores force_open"

# pointer loop of each decoder at both corners
DB ?= build/flow/3_place.odb
POINTER_BUILD := build/checks/pointer_loop
POINTER_THREADS ?= 4
POINTER_DECODERS ?= u_dec0 u_dec1
SETUP_CORNER ?= ss
HOLD_CORNER ?= ff
SPEF_SS ?=
SPEF_FF ?=

pointer-loop:
	@mkdir -p $(POINTER_BUILD)
	@start=$$(date +%s.%N); \
	BUILD_DIR=$(POINTER_BUILD) PROJECT_DIR=$(CURDIR) THREADS=$(POINTER_THREADS) DB=$(DB) \
		DECODERS="$(POINTER_DECODERS)" SETUP_CORNER=$(SETUP_CORNER) HOLD_CORNER=$(HOLD_CORNER) \
		SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) \
		timeout 1200 $(OPENROAD) -no_init -no_splash -threads $(POINTER_THREADS) -exit scripts/pointer_loop.tcl \
		> $(POINTER_BUILD)/pointer_loop.log 2>&1; \
	code=$$?; \
	sed -n '/^pointer loop of/,$$p' $(POINTER_BUILD)/pointer_loop.log; \
	grep -E '^(POINTER-LOOP FAIL|\[ERROR)' $(POINTER_BUILD)/pointer_loop.log; \
	printf 'pointer-loop took %.0f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	test $$code -eq 0 && grep -q '^POINTER-LOOP DONE' $(POINTER_BUILD)/pointer_loop.log \
		|| { echo "POINTER-LOOP FAIL: see $(POINTER_BUILD)/pointer_loop.log (code $$code)"; exit 1; }

# the report must stop on a missing database, corner or register, so DB must name one that exists
pointer-loop-bad:
	@mkdir -p $(POINTER_BUILD)
	@failed=0; \
	for case in "DB=$(POINTER_BUILD)/missing.odb|no database" "HOLD_CORNER=tt|no corner tt" \
		"POINTER_DECODERS=u_dec0 u_dec2|no pointer_q registers in u_dec2"; do \
		setting=$${case%%|*}; \
		expected=$${case#*|}; \
		if $(MAKE) --no-print-directory pointer-loop DB=$(DB) "$$setting" > $(POINTER_BUILD)/bad.log 2>&1; then \
			echo "POINTER-LOOP-BAD FAIL: the report passed with $$setting"; failed=1; \
		elif ! grep -q "POINTER-LOOP FAIL: $$expected" $(POINTER_BUILD)/bad.log; then \
			echo "POINTER-LOOP-BAD FAIL: with $$setting the report failed for another reason"; failed=1; \
		else \
			echo "with $$setting: $$(grep -m 1 'POINTER-LOOP FAIL' $(POINTER_BUILD)/bad.log)"; \
		fi; \
	done; \
	test $$failed -eq 0 && echo "POINTER-LOOP-BAD PASS: the report fails on each missing input"
