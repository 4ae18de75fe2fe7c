OPENROAD ?= openroad

# clock arrivals at the registers, port registers and SLVT share at both corners
CLOCK_BUILD := build/clockcheck
CLOCK_THREADS ?= 3
CLOCK_CORNERS ?= ss ff
CLOCK_SLVT_LIMIT ?= 32
SPEF_SS ?=
SPEF_FF ?=
# the placed database has no clock tree, so the clock tree stage's is read unless DB is given
CLOCK_DB = $(if $(filter command line,$(origin DB)),$(DB),build/flow/4_cts.odb)

.PHONY: clock-report clock-report-bad

clock-report:
	@mkdir -p $(CLOCK_BUILD)
	@start=$$(date +%s.%N); \
	BUILD_DIR=$(CLOCK_BUILD) PROJECT_DIR=$(CURDIR) THREADS=$(CLOCK_THREADS) DB=$(CLOCK_DB) \
		CORNERS="$(CLOCK_CORNERS)" SLVT_LIMIT=$(CLOCK_SLVT_LIMIT) SPEF_SS=$(SPEF_SS) SPEF_FF=$(SPEF_FF) \
		timeout 1200 $(OPENROAD) -no_init -no_splash -threads $(CLOCK_THREADS) -exit scripts/clock_report.tcl \
		> $(CLOCK_BUILD)/clock_report.log 2>&1; \
	code=$$?; \
	sed -n '/^clock report of/,$$p' $(CLOCK_BUILD)/clock_report.log | grep -v '^CLOCK-REPORT'; \
	grep -E '^(CLOCK-REPORT|\[ERROR|Error)' $(CLOCK_BUILD)/clock_report.log; \
	printf 'clock-report took %.0f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); \
	test $$code -eq 0 && grep -q '^CLOCK-REPORT DONE' $(CLOCK_BUILD)/clock_report.log \
		|| { echo "CLOCK-REPORT FAIL: see $(CLOCK_BUILD)/clock_report.log (code $$code)"; exit 1; }

# each case must stop the report with its own reason, so the database must exist; the last case
# tightens the SLVT limit to 0.1% to see that bar fail on the real cell count
clock-report-bad:
	@mkdir -p $(CLOCK_BUILD)
	@failed=0; \
	for case in "DB=$(CLOCK_BUILD)/missing.odb|no database" "CLOCK_CORNERS=ss tt|no corner tt" \
		"SPEF_SS=$(CLOCK_BUILD)/missing.spef|SPEF for corner ss missing" \
		"CLOCK_SLVT_LIMIT=0.1|SLVT share"; do \
		setting=$${case%%|*}; \
		expected=$${case#*|}; \
		if $(MAKE) --no-print-directory clock-report DB=$(CLOCK_DB) "$$setting" > $(CLOCK_BUILD)/bad.log 2>&1; then \
			echo "CLOCK-REPORT-BAD FAIL: the report passed with $$setting"; failed=1; \
		elif ! grep -q "CLOCK-REPORT FAIL: $$expected" $(CLOCK_BUILD)/bad.log; then \
			echo "CLOCK-REPORT-BAD FAIL: with $$setting the report failed for another reason"; failed=1; \
		else \
			echo "with $$setting: $$(grep -m 1 'CLOCK-REPORT FAIL' $(CLOCK_BUILD)/bad.log)"; \
		fi; \
	done; \
	test $$failed -eq 0 && echo "CLOCK-REPORT-BAD PASS: the report fails on each missing input and on the SLVT limit"
