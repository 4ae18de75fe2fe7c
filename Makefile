SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 12
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tnr.toml

# the 1.1 GHz grade, level tnr_1100: the layout of tnr, signed off with core_clk at 0.909 ns. Its design file is
# design.json with that period, which the bench then applies, and with its own functional constraints for the
# flow, which builds the layout from it; make designs writes it
CONFIG_1100 := signoff/tnr_1100.toml
GRADE_DESIGN := --design design.json --clock core_clk --period 0.909 --sdc constraints/tnr_1100_func.sdc \
  --out designs/tnr_1100.json

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci unit image check-function check-early check-early-1100 designs test-model signoff

help:
	@echo "make ci          what CI runs: function checks, unit tests, flow through global placement, early sign-off,"
	@echo "                 and a table of the time each took"
	@echo "make cases       regenerate the test cases from the reference model"
	@echo "make model       run the Murphi models of the tile fill protocol"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make signoff     the flow to GDS, then the whole sign-off and the project's own checks on its result"

# cores of the two sign-off runs; signoff takes every core when none are given
FUNCTION_JOBS ?=
EARLY_JOBS ?=

# goals stay for the whole run, since the die area goal needs a layout; the bench itself fails a stripe over
# 10,240 cycles
check-function:
	$(SIGNOFF) run $(CONFIG) $(if $(FUNCTION_JOBS),-j $(FUNCTION_JOBS)) --only lock,design,bench,coverage,mutants

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

check-early: build/flow/3_gpl.odb
	$(SIGNOFF) run $(CONFIG) $(if $(EARLY_JOBS),-j $(EARLY_JOBS)) --early build/flow/3_gpl.odb

designs:
	$(PYTHON) scripts/grade_design.py $(GRADE_DESIGN)

# the 1.1 GHz grade's design file against design.json, its design check, and its constraints on the placed database
check-early-1100: build/flow/3_gpl.odb
	$(PYTHON) scripts/grade_design.py $(GRADE_DESIGN) --check
	$(SIGNOFF) run $(CONFIG_1100) -j 1 --only design
	$(SIGNOFF) run $(CONFIG_1100) $(if $(EARLY_JOBS),-j $(EARLY_JOBS)) --early build/flow/3_gpl.odb

unit: unit-decoder unit-fill unit-fill-read unit-back

# each CI target runs in a make of its own, timed, and a table of the times ends the run. The flow comes first,
# since it and the checks of its placed database make the longest chain
CI_TARGETS := ci-flow check-function unit unit-cfg-port-bad check-cases test-model check-reset-x check-reset-x-bad \
  scan-sim check-early check-early-1100 check-floorplan check-floorplan-bad scan-sim-bad check-survivors \
  check-pair-bad check-pin-bound
CI_STEPS := $(addprefix ci-step-,$(CI_TARGETS))
CI_DIR := build/ci

# the cores are shared out in fifteenths of CI_CORES. While the flow runs, sign-off takes 8 and the unit benches
# build 4 at a time beside it, and once it is done, scan simulation takes 10 and the early sign-off 3, first of
# tnr and then of tnr_1100
CI_CORES ?= 15
ci_cores = $(shell echo $$(( $(CI_CORES) * $(1) / 15 > 1 ? $(CI_CORES) * $(1) / 15 : 1 )))
CI_JOBS = $(shell echo $$(( $(call ci_cores,4) + 2 )))
CI_SCAN_THREADS = $(call ci_cores,10)

# the checks of the placed database wait for the flow, and their makes take the database as it stands, so that
# no two makes hash the flow's inputs at once. scan-sim-bad shares the model build of scan-sim and comes after it
CI_PLACED := -o $(FLOW_BUILD)/3_gpl.odb
ci_make_check-function = FUNCTION_JOBS=$(call ci_cores,8)
ci_make_check-early = $(CI_PLACED) EARLY_JOBS=$(call ci_cores,3)
ci_make_check-early-1100 = $(CI_PLACED) EARLY_JOBS=$(call ci_cores,3)
ci_make_check-floorplan = $(CI_PLACED)
ci_make_check-floorplan-bad = $(CI_PLACED)
ci_make_scan-sim = $(CI_PLACED) SCAN_THREADS=$(CI_SCAN_THREADS)
ci_make_scan-sim-bad = $(CI_PLACED) -o scan-sim SCAN_THREADS=$(CI_SCAN_THREADS)
$(addprefix ci-step-,scan-sim check-early check-floorplan check-floorplan-bad): ci-step-ci-flow
ci-step-scan-sim-bad: ci-step-scan-sim
ci-step-check-early-1100: ci-step-check-early

.PHONY: ci-steps ci-start ci-times $(CI_STEPS)

ci:
	@$(MAKE) --no-print-directory -j$(CI_JOBS) --output-sync=target ci-steps; \
	code=$$?; \
	$(MAKE) --no-print-directory ci-times; \
	exit $$code

ci-steps: $(CI_STEPS)

ci-start:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start

$(CI_STEPS): ci-step-%: | ci-start
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* $(ci_make_$*); \
	code=$$?; \
	times > $(CI_DIR)/$*.cpu; \
	echo "$$start $$(date +%s) $$code" > $(CI_DIR)/$*.wall; \
	exit $$code

# start and end in minutes from the start of the CI run; cpu is the processor time of the target's processes
ci-times:
	@test -f $(CI_DIR)/start || { echo "ci-times: no CI run in $(CI_DIR)"; exit 1; }
	@echo "CI times on $(CI_CORES) cores, $(CI_JOBS) make jobs"
	@for target in $(CI_TARGETS); do \
	  if [ -f $(CI_DIR)/$$target.wall ]; then \
	    echo "$$(cat $(CI_DIR)/$$target.wall) $$target $$(tail -n 1 $(CI_DIR)/$$target.cpu)"; \
	  else \
	    echo "- $$target"; \
	  fi; \
	done | sort -n | awk -v begin=$$(cat $(CI_DIR)/start) ' \
	  function clock(seconds) { return sprintf("%d:%02d", seconds / 60, seconds % 60) } \
	  function cpu(text) { split(text, part, /[ms]/); return part[1] * 60 + part[2] } \
	  BEGIN { printf "%-20s %6s %6s %6s %7s  %s\n", "target", "start", "end", "wall", "cpu", "result" } \
	  NF == 2 { missed = missed " " $$2; next } \
	  { seconds = cpu($$5) + cpu($$6); total += seconds; if ($$2 > last) last = $$2; \
	    printf "%-20s %6s %6s %6s %7s  %s\n", $$4, clock($$1 - begin), clock($$2 - begin), clock($$2 - $$1), \
	      clock(seconds), $$3 == 0 ? "pass" : "FAIL (exit " $$3 ")" } \
	  END { printf "%-20s %6s %6s %6s %7s\n", "make ci", "0:00", clock(last - begin), clock(last - begin), clock(total); \
	    if (missed != "") print "not run:" missed }'

# layout picture of a database: make image DB=build/flow/3_place.odb PNG=runs/images/NAME.png
DB ?= build/flow/3_place.odb
PNG ?= build/image/layout.png
# draws a database as it stands and never rebuilds it
image:
	@test -f $(DB) || { echo "image: no database $(DB)"; exit 1; }
	@mkdir -p build/image $(dir $(PNG))
	DB=$(DB) OUT=build/image/boxes.txt openroad -no_init -no_splash -exit scripts/layout_boxes.tcl > build/image/boxes.log
	klayout -zz -r scripts/layout_image.py -rd boxes=build/image/boxes.txt -rd out=$(PNG)

# whole sign-off on the final database; every check runs even when one before it fails
FINAL_SPEF = build/flow/6_final.spef
SIGNOFF_OPTIONS ?= -j $(THREADS)
signoff: gds
	@failed=; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_OPTIONS) || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory scan-sim NETLIST=build/flow/6_final.v || failed="$$failed scan-sim"; \
	$(MAKE) --no-print-directory clock-report DB=build/flow/6_final.odb SPEF_SS=$(FINAL_SPEF) SPEF_FF=$(FINAL_SPEF) \
	  || failed="$$failed clock-report"; \
	$(MAKE) --no-print-directory pointer-loop DB=build/flow/6_final.odb SPEF_SS=$(FINAL_SPEF) SPEF_FF=$(FINAL_SPEF) \
	  || failed="$$failed pointer-loop"; \
	$(MAKE) --no-print-directory check-reset-x || failed="$$failed check-reset-x"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
