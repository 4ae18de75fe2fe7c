SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 12
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tnr.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci unit image check-function check-early test-model signoff

help:
	@echo "make ci          what CI runs: function checks, unit tests, flow through global placement, early sign-off"
	@echo "make cases       regenerate the test cases from the reference model"
	@echo "make model       run the Murphi models of the tile fill protocol"
	@echo "make place       synthesis, floorplan and placement"
	@echo "make signoff     the flow to GDS, then the whole sign-off and the project's own checks on its result"

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants,goals

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

check-early: build/flow/3_gpl.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_gpl.odb

unit: unit-decoder unit-fill unit-fill-read unit-back

# the flow comes first, so that with two jobs the other checks run beside it
ci: ci-flow check-cases test-model unit check-reset-x check-reset-x-bad check-function check-early check-floorplan \
  check-floorplan-bad scan-sim scan-sim-bad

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
