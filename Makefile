SHELL := /bin/bash
.DEFAULT_GOAL := help

THREADS ?= 8
PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/tnr.toml

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci check-function check-early test-model

help:
	@echo "make ci          what CI runs: function checks, unit tests, flow through global placement, early sign-off"
	@echo "make cases       regenerate the test cases from the reference model"
	@echo "make model       run the Murphi models of the tile fill protocol"
	@echo "make place       synthesis, floorplan and placement"

check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants

test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

check-early: build/flow/3_gpl.odb
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_gpl.odb

ci: check-cases test-model unit-decoder unit-fill unit-back check-function ci-flow check-early check-floorplan check-floorplan-bad
