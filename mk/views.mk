FLOW_BUILD ?= build/flow
OPENROAD ?= openroad

# hand-off views of the final database
VIEWS_DIR := build/views
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_JOBS ?= 3
VIEWS_STEPS := ss ff func shift
# the flow's SPEF and GDS belong to its own final database, so another database gets neither unless named
VIEWS_FINAL = $(filter $(FLOW_BUILD)/6_final.odb,$(VIEWS_DB))
VIEWS_SPEF ?= $(if $(VIEWS_FINAL),$(wildcard $(FLOW_BUILD)/6_final.spef))
VIEWS_GDS ?= $(if $(VIEWS_FINAL),$(wildcard $(FLOW_BUILD)/6_final.gds))
VIEWS_ENV = PROJECT_DIR=$(CURDIR) BUILD_DIR=$(FLOW_BUILD) TOP=$(TOP_MODULE) THREADS=1 VIEWS_DB=$(VIEWS_DB) \
  VIEWS_SPEF=$(VIEWS_SPEF)
RUN_VIEWS = timeout 3600 $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/views.tcl

views_ss = tnr_ss.lib
views_ff = tnr_ff.lib
views_func = tnr_func.sdc tnr.lef tnr.v
views_shift = tnr_shift.sdc

.PHONY: views views-check $(addprefix views-step-,$(VIEWS_STEPS))

# each corner and each mode is a session of its own, and they run side by side
views:
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB), made by make final"; exit 1; }
	@for file in $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: no file $$file"; exit 1; }; \
	  test $$file -nt $(VIEWS_DB) || { echo "views: $$file is older than $(VIEWS_DB)"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_DIR)/logs
	@rm -f $(VIEWS_DIR)/tnr*
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(addprefix views-step-,$(VIEWS_STEPS)) || exit 1; \
	echo "views: sessions took $$(( $$(date +%s) - start )) s"
	@if [ -n "$(VIEWS_SPEF)" ]; then \
	  { echo "// $(TOP_MODULE) parasitics, extracted by the flow from $(notdir $(VIEWS_DB)), copied by mk/views.mk"; \
	    cat $(VIEWS_SPEF); } > $(VIEWS_DIR)/tnr.spef.part && mv $(VIEWS_DIR)/tnr.spef.part $(VIEWS_DIR)/tnr.spef; \
	else \
	  echo "views: WARNING: no extracted parasitics, so no tnr.spef, and the timing models use placement estimates"; \
	fi
	@if [ -n "$(VIEWS_GDS)" ]; then \
	  cp $(VIEWS_GDS) $(VIEWS_DIR)/tnr.gds.part && mv $(VIEWS_DIR)/tnr.gds.part $(VIEWS_DIR)/tnr.gds; \
	else \
	  echo "views: no GDS for $(VIEWS_DB), so no tnr.gds"; \
	fi
	@ls -l $(VIEWS_DIR)/tnr*

$(addprefix views-step-,$(VIEWS_STEPS)): views-step-%:
	@rm -f $(addprefix $(VIEWS_DIR)/,$(views_$*))
	@start=$$(date +%s); \
	$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=$* $(RUN_VIEWS) > $(VIEWS_DIR)/logs/$*.log 2>&1; \
	code=$$?; \
	grep -E '^(views:|WARNING: no extracted)' $(VIEWS_DIR)/logs/$*.log; \
	for view in $(views_$*); do \
	  test -s $(VIEWS_DIR)/$$view || { code=1; echo "views: $$view was not written"; }; \
	done; \
	if [ $$code -ne 0 ]; then \
	  grep -E '^(ERROR|\[ERROR|Error)' $(VIEWS_DIR)/logs/$*.log; \
	  echo "views: $* failed, see $(VIEWS_DIR)/logs/$*.log"; exit 1; \
	fi; \
	echo "views: $* took $$(( $$(date +%s) - start )) s"

# the views are read back, then each bad copy in $(VIEWS_DIR)/bad must fail with its own message
VIEWS_BAD := $(VIEWS_DIR)/bad
views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_STEP=check $(RUN_VIEWS) > $(VIEWS_DIR)/logs/check.log 2>&1; \
	code=$$?; \
	grep -E '^(views-check|ERROR|\[ERROR|Error)' $(VIEWS_DIR)/logs/check.log; \
	test $$code -eq 0 && grep -q '^views-check: passed' $(VIEWS_DIR)/logs/check.log \
	  || { echo "views-check: failed, see $(VIEWS_DIR)/logs/check.log"; exit 1; }
	@rm -rf $(VIEWS_BAD)
	@for case in port clock pin parse; do \
	  mkdir -p $(VIEWS_BAD)/$$case; \
	  for view in $(VIEWS_DIR)/tnr*.lib $(VIEWS_DIR)/tnr.lef $(VIEWS_DIR)/tnr.v $(VIEWS_DIR)/tnr_*.sdc; do \
	    ln -s $(CURDIR)/$$view $(VIEWS_BAD)/$$case/; \
	  done; \
	done
	@awk '/pin\("cfg_irq"\)/ { skip = 1 } \
	  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	  $(VIEWS_DIR)/tnr_ss.lib > $(VIEWS_BAD)/port/tnr_ss.lib.part
	@awk '/pin\("core_clk"\)/ { inside = 1 } inside && /clock : true/ { inside = 0; next } { print }' \
	  $(VIEWS_DIR)/tnr_ff.lib > $(VIEWS_BAD)/clock/tnr_ff.lib.part
	@awk '/^ *PIN scan_out\[3\]$$/ { skip = 1 } skip { if ($$0 ~ /^ *END scan_out\[3\]$$/) skip = 0; next } { print }' \
	  $(VIEWS_DIR)/tnr.lef > $(VIEWS_BAD)/pin/tnr.lef.part
	@head -c $$(( $$(stat -c %s $(VIEWS_DIR)/tnr_ff.lib) / 2 )) $(VIEWS_DIR)/tnr_ff.lib > $(VIEWS_BAD)/parse/tnr_ff.lib.part
	@failed=0; \
	for case in "port|tnr_ss.lib|ERROR: port cfg_irq is missing from tnr_ss.lib" \
	  "clock|tnr_ff.lib|ERROR: core_clk is not marked as a clock in tnr_ff.lib" \
	  "pin|tnr.lef|ERROR: port scan_out[3] is missing from tnr.lef" \
	  "parse|tnr_ff.lib|tnr_ff.lib line"; do \
	  IFS='|' read -r name view expected <<< "$$case"; \
	  if cmp -s $(VIEWS_DIR)/$$view $(VIEWS_BAD)/$$name/$$view.part; then \
	    echo "views-check: the $$name case left $$view unchanged"; failed=1; continue; \
	  fi; \
	  rm $(VIEWS_BAD)/$$name/$$view; \
	  mv $(VIEWS_BAD)/$$name/$$view.part $(VIEWS_BAD)/$$name/$$view; \
	  if $(VIEWS_ENV) VIEWS_DIR=$(VIEWS_BAD)/$$name VIEWS_STEP=check $(RUN_VIEWS) > $(VIEWS_BAD)/$$name.log 2>&1; then \
	    echo "views-check: the $$name case passed, but it must fail"; failed=1; \
	  elif grep -qF "$$expected" $(VIEWS_BAD)/$$name.log; then \
	    echo "views-check: the $$name case failed as expected ($$expected)"; \
	  else \
	    echo "views-check: the $$name case failed without '$$expected', see $(VIEWS_BAD)/$$name.log"; failed=1; \
	  fi; \
	done; \
	exit $$failed
