SCAN_BUILD ?= build/scansim
SCAN_THREADS ?= 4
SCAN_DB ?= $(FLOW_BUILD)/3_gpl.odb
SCAN_CASES := $(wildcard tests/cases/scan/*.json)
NETLIST ?= $(SCAN_BUILD)/3_gpl.v

.PHONY: scan-sim scan-sim-bad

# gate-level netlist of the stitched database
$(SCAN_BUILD)/3_gpl.v: $(SCAN_DB) scripts/scan_sim_netlist.tcl flow/kit.tcl
	@mkdir -p $(@D)
	@PROJECT_DIR=$(CURDIR) DB=$< NETLIST=$@.new $(OPENROAD) -no_init -no_splash -exit scripts/scan_sim_netlist.tcl \
		> $(SCAN_BUILD)/netlist.log 2>&1 && test -s $@.new \
		|| { tail -5 $(SCAN_BUILD)/netlist.log; echo "SCAN-SIM FAIL netlist: no netlist written from $<"; exit 1; }
	@mv $@.new $@

scan-sim: $(NETLIST)
	$(PYTHON) scripts/scan_sim.py --netlist $(NETLIST) --build $(SCAN_BUILD)/run --cache $(SCAN_BUILD)/cache \
		--threads $(SCAN_THREADS)

# each case breaks a copy of the netlist or of the reset values and must fail with the message in its
# .expect file; a case that leaves the netlist as it is shares the model build of scan-sim, so the two
# never run side by side
scan-sim-bad: $(NETLIST) | scan-sim
	@test -n "$(SCAN_CASES)" || { echo "SCAN-SIM-BAD FAIL: no cases in tests/cases/scan"; exit 1; }
	@mkdir -p $(SCAN_BUILD)/bad
	@for case in $(SCAN_CASES); do \
		name=$$(basename $$case .json); \
		log=$(SCAN_BUILD)/bad/$$name.log; \
		expected=$$(cat $${case%.json}.expect) || exit 1; \
		if $(PYTHON) scripts/scan_sim.py --netlist $(NETLIST) --build $(SCAN_BUILD)/bad/$$name \
			--cache $(SCAN_BUILD)/cache --threads $(SCAN_THREADS) --case $$case > $$log 2>&1; then \
			echo "SCAN-SIM-BAD FAIL: $$case passed, but it must fail"; exit 1; \
		fi; \
		if ! grep '^SCAN-SIM FAIL' $$log | grep -qF "$$expected"; then \
			tail -20 $$log; echo "SCAN-SIM-BAD FAIL: $$case failed without '$$expected'"; exit 1; \
		fi; \
		echo "$$case: $$(grep -m 1 '^SCAN-SIM FAIL' $$log)"; \
	done
	@echo "SCAN-SIM-BAD PASS: $(words $(SCAN_CASES)) broken inputs each fail with the expected message"
