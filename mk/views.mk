FLOW_BUILD ?= build/flow
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# hand-off views of the final database
VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_JOBS ?= 3
VIEWS_STEPS := ss ff func shift
# the flow's SPEF, GDS and sign-off run belong to its own final database, so another database gets none of
# them unless named
VIEWS_FINAL = $(filter $(FLOW_BUILD)/6_final.odb,$(VIEWS_DB))
VIEWS_SPEF ?= $(if $(VIEWS_FINAL),$(wildcard $(FLOW_BUILD)/6_final.spef))
VIEWS_GDS ?= $(if $(VIEWS_FINAL),$(wildcard $(FLOW_BUILD)/6_final.gds))
VIEWS_SIGNOFF ?= $(if $(VIEWS_FINAL),build/signoff/tnr)
VIEWS_ENV = PROJECT_DIR=$(CURDIR) BUILD_DIR=$(FLOW_BUILD) TOP=$(TOP_MODULE) THREADS=1 VIEWS_DB=$(VIEWS_DB) \
  VIEWS_SPEF=$(VIEWS_SPEF)
RUN_VIEWS = timeout 3600 $(OPENROAD) -no_init -no_splash -threads 1 -exit flow/views.tcl

views_ss = tnr_ss.lib tnr_ss_min.lib
views_ff = tnr_ff.lib tnr_ff_min.lib
views_func = tnr_func.sdc tnr.lef tnr.v tnr.pg.v
views_shift = tnr_shift.sdc

.PHONY: views views-copy views-reports views-check views-budgets views-flat views-flat-bad $(addprefix views-step-,$(VIEWS_STEPS))

# each corner and each mode is a session of its own, and they run side by side
views:
	@test -f $(VIEWS_DB) || { echo "views: no database $(VIEWS_DB), made by make final"; exit 1; }
	@for file in $(VIEWS_SPEF) $(VIEWS_GDS); do \
	  test -f $$file || { echo "views: no file $$file"; exit 1; }; \
	  test $$file -nt $(VIEWS_DB) || { echo "views: $$file is older than $(VIEWS_DB)"; exit 1; }; \
	done
	@rm -rf $(VIEWS_DIR)/tnr* $(VIEWS_DIR)/reports $(VIEWS_WORK) $(VIEWS_DIR)/bad $(VIEWS_DIR)/flat
	@mkdir -p $(VIEWS_DIR)/logs $(VIEWS_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j$(VIEWS_JOBS) $(addprefix views-step-,$(VIEWS_STEPS)) views-copy views-reports \
	  || exit 1; \
	echo "views: took $$(( $$(date +%s) - start )) s"
	@ls -l $(VIEWS_DIR)/tnr*

$(addprefix views-step-,$(VIEWS_STEPS)): views-step-%:
	@rm -f $(addprefix $(VIEWS_DIR)/,$(views_$*))
	@start=$$(date +%s); \
	$(VIEWS_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_STEP=$* $(RUN_VIEWS) \
	  > $(VIEWS_DIR)/logs/$*.log 2>&1; \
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

# one extraction serves both corners, since the kit has a single rules file; each corner gets its own copy
# so that a tool given one SPEF a corner reads the same figures at both
views-copy:
	@if [ -n "$(VIEWS_SPEF)" ]; then \
	  for corner in ss ff; do \
	    { echo "// $(TOP_MODULE) parasitics for the $$(echo $$corner | tr a-z A-Z) corner, extracted by the flow from" \
	        "$(notdir $(VIEWS_DB)) with the kit's one rules file, so tnr_ss.spef and tnr_ff.spef are the same" \
	        "extraction; copied by mk/views.mk"; \
	      cat $(VIEWS_SPEF); } > $(VIEWS_DIR)/tnr_$$corner.spef.part \
	      && mv $(VIEWS_DIR)/tnr_$$corner.spef.part $(VIEWS_DIR)/tnr_$$corner.spef || exit 1; \
	  done; \
	  echo "views: tnr_ss.spef and tnr_ff.spef copied from $(VIEWS_SPEF)"; \
	else \
	  echo "views: WARNING: no extracted parasitics, so no SPEF, and the timing models use placement estimates"; \
	fi
	@if [ -n "$(VIEWS_GDS)" ]; then \
	  cp $(VIEWS_GDS) $(VIEWS_DIR)/tnr.gds.part && mv $(VIEWS_DIR)/tnr.gds.part $(VIEWS_DIR)/tnr.gds \
	    && echo "views: tnr.gds copied from $(VIEWS_GDS)"; \
	else \
	  echo "views: WARNING: no GDS for $(VIEWS_DB), so no tnr.gds"; \
	fi

# timing and IR drop reports of the sign-off run, which must have read this very database and GDS
VIEWS_REPORTS = $(VIEWS_DIR)/reports
views-reports:
	@if [ -z "$(VIEWS_SIGNOFF)" ]; then \
	  echo "views: WARNING: $(VIEWS_DB) is not the flow's final database, so no sign-off reports"; exit 0; \
	fi; \
	fail() { echo "views: $$1"; exit 1; }; \
	test -f $(VIEWS_SIGNOFF)/report.json || fail "no sign-off run in $(VIEWS_SIGNOFF) (report.json), made by make signoff"; \
	test -n "$$(ls $(VIEWS_SIGNOFF)/timing/*/*/setup.rpt 2>/dev/null)" \
	  || fail "no sign-off timing reports in $(VIEWS_SIGNOFF)/timing, made by make signoff"; \
	test -f $(VIEWS_SIGNOFF)/ir/VDD.log -a -f $(VIEWS_SIGNOFF)/ir/VSS.log \
	  || fail "no static IR drop reports in $(VIEWS_SIGNOFF)/ir, made by make signoff"; \
	for file in $(VIEWS_DB) $(VIEWS_GDS); do \
	  judged=$$($(PYTHON_EXE) -c 'import json, sys; print(json.load(open(sys.argv[1]))["inputs"].get(sys.argv[2], ""))' \
	    $(VIEWS_SIGNOFF)/report.json $$file) || fail "$(VIEWS_SIGNOFF)/report.json cannot be read"; \
	  test "$$judged" = "$$(sha256sum < $$file | cut -d' ' -f1)" \
	    || fail "the sign-off run in $(VIEWS_SIGNOFF) did not read this $$file"; \
	done; \
	rm -rf $(VIEWS_REPORTS) && mkdir -p $(VIEWS_REPORTS)/ir || exit 1; \
	for report in $(VIEWS_SIGNOFF)/timing/*/*/*.rpt; do \
	  folder=$(VIEWS_REPORTS)/timing/$$(basename $$(dirname $$(dirname $$report)))/$$(basename $$(dirname $$report)); \
	  mkdir -p $$folder && cp $$report $$folder/ || exit 1; \
	done; \
	cp $(VIEWS_SIGNOFF)/ir/VDD.log $(VIEWS_SIGNOFF)/ir/VSS.log $(VIEWS_REPORTS)/ir/ \
	  && cp $(VIEWS_SIGNOFF)/report.json $(VIEWS_REPORTS)/ || exit 1; \
	echo "views: timing and IR drop reports copied from $(VIEWS_SIGNOFF), which read this database and GDS"

# port budgets of the timing models and the block's shapes at the monitor keep-out and corridor, for the
# integration notes; the boxes come from the final DEF, so another database is measured only with a DEF named
VIEWS_BUDGETS := $(VIEWS_DIR)/logs/budgets.txt
VIEWS_DEF ?= $(if $(VIEWS_FINAL),$(FLOW_BUILD)/6_final.def)
VIEWS_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
views-budgets:
	@test -n "$(VIEWS_DEF)" \
	  || { echo "views-budgets: $(VIEWS_DB) is not the flow's final database, and no VIEWS_DEF is named"; exit 1; }
	@for file in $(VIEWS_DIR)/tnr_ss.lib $(VIEWS_DIR)/tnr_ff.lib $(VIEWS_DIR)/tnr.gds $(VIEWS_DEF); do \
	  test -f $$file || { echo "views-budgets: no file $$file, made by make views"; exit 1; }; \
	done
	@mkdir -p $(dir $(VIEWS_BUDGETS)) $(VIEWS_BAD)
	@$(PYTHON_EXE) scripts/port_budgets.py $(VIEWS_DIR)/tnr_ss.lib $(VIEWS_DIR)/tnr_ff.lib > $(VIEWS_BUDGETS) \
	  && $(PYTHON_EXE) scripts/keepout_shapes.py $(VIEWS_DEF) $(VIEWS_DIR)/tnr.gds $(VIEWS_TECH_LEF) >> $(VIEWS_BUDGETS); \
	code=$$?; cat $(VIEWS_BUDGETS); test $$code -eq 0 || exit $$code
	@# bad copy: M6 over the whole outline
	@expected="of M6 inside the corridor, which reserves it"; \
	GDS=$(VIEWS_DIR)/tnr.gds LAYER=60 OUT=$(VIEWS_BAD)/budgets.gds $(PYTHON_EXE) -c "$$VIEWS_GDS_COVER" \
	  || { echo "views-budgets: the corridor case could not be made"; exit 1; }; \
	if $(PYTHON_EXE) scripts/keepout_shapes.py $(VIEWS_DEF) $(VIEWS_BAD)/budgets.gds $(VIEWS_TECH_LEF) \
	    > $(VIEWS_BAD)/budgets.log 2>&1; then \
	  echo "views-budgets: the corridor case passed, but it must fail"; exit 1; \
	elif grep -qF -- "$$expected" $(VIEWS_BAD)/budgets.log; then \
	  echo "views-budgets: the corridor case failed as expected ($$expected)"; \
	else \
	  echo "views-budgets: the corridor case failed without '$$expected', see $(VIEWS_BAD)/budgets.log"; exit 1; \
	fi

# a GDS with one more box over its top cell's whole extent on one layer
define VIEWS_GDS_COVER
import os

import klayout.db as kdb

layout = kdb.Layout()
layout.read(os.environ["GDS"])
top = layout.top_cells()[0]
top.shapes(layout.layer(int(os.environ["LAYER"]), 0)).insert(top.bbox())
layout.write(os.environ["OUT"])
endef
export VIEWS_GDS_COVER

# the port (with $(2) = pin) or the port and clock (pin " from " clock) of a model's first clock-to-output arc, and
# the model with that arc's cell_rise table $(1) ps later
views_first_output = $(shell awk 'index($$0, "    pin") == 1 { split($$0, part, "\""); pin = part[2] } \
  /related_pin :/ { split($$0, part, "\""); clock = part[2] } /timing_type : rising_edge;/ { print $(2); exit }' $(1))
views_later_table = awk -v later=$(1) '/timing_type : rising_edge;/ && !done { arc = 1 } arc && /cell_rise\(/ { table = 1 } \
  table && /values\("/ { match($$0, /"[^"]*"/); count = split(substr($$0, RSTART + 1, RLENGTH - 2), value, ","); \
    line = substr($$0, 1, RSTART); \
    for (i = 1; i <= count; i++) line = line sprintf("%s%.5f", i > 1 ? "," : "", value[i] + later); \
    print line substr($$0, RSTART + RLENGTH - 1); arc = 0; table = 0; done = 1; next } { print }' $(2)

# models against flat timing
# the flat netlist with each corner's SPEF and a top level holding the block as one cell read the same
# constraints, and every port arc of the models must lie within VIEWS_FLAT_TOLERANCE of the flat figure
VIEWS_FLAT := $(VIEWS_DIR)/flat
VIEWS_FLAT_STEPS := flat-ss flat-ff model-ss model-ff
# the load that the block's constraints put on every output
VIEWS_FLAT_LOAD ?= 5
# both sides read the same netlist, parasitics and libraries, so only the model's linear load table and its
# rounding can part them, while each fault that the models have had put some arc 7 ps or more off
VIEWS_FLAT_TOLERANCE ?= 2
VIEWS_FLAT_ENV = PROJECT_DIR=$(CURDIR) TOP=$(TOP_MODULE) VIEWS_WORK=$(VIEWS_WORK) VIEWS_FLAT_LOAD=$(VIEWS_FLAT_LOAD)
views_flat_compare = $(PYTHON_EXE) scripts/views_flat.py $(VIEWS_FLAT_TOLERANCE) $(VIEWS_FLAT)/flat_ss.txt $(1) \
  $(VIEWS_FLAT)/flat_ff.txt $(VIEWS_FLAT)/model_ff.txt

.PHONY: $(addprefix views-flat-step-,$(VIEWS_FLAT_STEPS))

views-flat:
	@rm -rf $(VIEWS_FLAT) && mkdir -p $(VIEWS_FLAT) $(VIEWS_WORK)
	@echo "views-flat: tolerance $(VIEWS_FLAT_TOLERANCE) ps, since the models and the flat timing read the same netlist," \
	  "parasitics and libraries, and only a model's linear load table and its rounding may part them"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j$(VIEWS_JOBS) $(addprefix views-flat-step-,$(VIEWS_FLAT_STEPS)) \
	  || { echo "views-flat: failed"; exit 1; }; \
	$(call views_flat_compare,$(VIEWS_FLAT)/model_ss.txt) --listing $(VIEWS_FLAT)/arcs.txt \
	  || { echo "views-flat: failed, every arc is in $(VIEWS_FLAT)/arcs.txt"; exit 1; }; \
	echo "views-flat: took $$(( $$(date +%s) - start )) s, every arc is in $(VIEWS_FLAT)/arcs.txt"
	@$(MAKE) --no-print-directory views-flat-bad

$(addprefix views-flat-step-,$(VIEWS_FLAT_STEPS)): views-flat-step-%:
	@start=$$(date +%s); \
	$(VIEWS_FLAT_ENV) VIEWS_DIR=$(or $(VIEWS_FLAT_VIEWS),$(VIEWS_DIR)) VIEWS_FLAT=$(VIEWS_FLAT) VIEWS_STEP=$* \
	  $(RUN_VIEWS) > $(VIEWS_FLAT)/$*.log 2>&1; \
	code=$$?; \
	grep -E '^(views|views-flat):' $(VIEWS_FLAT)/$*.log; \
	if [ $$code -ne 0 ]; then \
	  grep -E '^(ERROR|\[ERROR|Error)' $(VIEWS_FLAT)/$*.log; \
	  echo "views-flat: $* failed (exit $$code), see $(VIEWS_FLAT)/$*.log"; exit 1; \
	fi; \
	echo "views-flat: $* took $$(( $$(date +%s) - start )) s"

# bad copy: the first clock-to-output table of tnr_ss.lib 10 ps late, timed as the SoC reads it and held
# against the flat figures of make views-flat
VIEWS_FLAT_BAD = $(VIEWS_BAD)/flat
views_flat_bad_arc = $(call views_first_output,$(VIEWS_DIR)/tnr_ss.lib,pin " from " clock)
views-flat-bad:
	@for corner in ss ff; do \
	  test -f $(VIEWS_FLAT)/flat_$$corner.txt -a -f $(VIEWS_FLAT)/model_$$corner.txt \
	    || { echo "views-flat-bad: no figures of $$corner in $(VIEWS_FLAT), made by make views-flat"; exit 1; }; \
	done
	@rm -rf $(VIEWS_FLAT_BAD) && mkdir -p $(VIEWS_FLAT_BAD)/views
	@for view in tnr.v tnr.lef tnr_ss_min.lib; do \
	  ln -s $(CURDIR)/$(VIEWS_DIR)/$$view $(VIEWS_FLAT_BAD)/views/ || exit 1; \
	done
	@$(call views_later_table,10,$(VIEWS_DIR)/tnr_ss.lib) > $(VIEWS_FLAT_BAD)/views/tnr_ss.lib
	@test "$$(diff $(VIEWS_DIR)/tnr_ss.lib $(VIEWS_FLAT_BAD)/views/tnr_ss.lib | grep -c '^>')" = 1 \
	  || { echo "views-flat-bad: the shifted copy of tnr_ss.lib does not differ in exactly one line"; exit 1; }
	@$(MAKE) --no-print-directory views-flat-step-model-ss VIEWS_FLAT=$(VIEWS_FLAT_BAD) \
	  VIEWS_FLAT_VIEWS=$(VIEWS_FLAT_BAD)/views || exit 1
	@expected="ss clock to output, setup side: $(views_flat_bad_arc), rise, model"; \
	if $(call views_flat_compare,$(VIEWS_FLAT_BAD)/model_ss.txt) > $(VIEWS_FLAT_BAD)/compare.log 2>&1; then \
	  echo "views-flat-bad: the shifted model passed, but it must fail"; exit 1; \
	elif grep -qF -- "$$expected" $(VIEWS_FLAT_BAD)/compare.log; then \
	  grep -F -- "$$expected" $(VIEWS_FLAT_BAD)/compare.log; \
	  echo "views-flat-bad: the shifted model failed as expected"; \
	else \
	  cat $(VIEWS_FLAT_BAD)/compare.log; \
	  echo "views-flat-bad: the shifted model failed without '$$expected'"; exit 1; \
	fi

# read-back
# the block's ports, outline and cells come from the database, and each view is read in a session of its
# own against them; the GDS is read by KLayout against the abstract's outline
VIEWS_CHECKS := lef lib_ss lib_ff lib_ss_min lib_ff_min netlist pg spef_ss spef_ff gds reports
VIEWS_FILES := tnr.lef tnr_ss.lib tnr_ff.lib tnr_ss_min.lib tnr_ff_min.lib tnr.v tnr.pg.v tnr_func.sdc tnr_shift.sdc tnr_ss.spef tnr_ff.spef tnr.gds

define VIEWS_GDS_CHECK
import os
import re
import sys

import klayout.db as kdb

folder = os.environ["VIEWS_DIR"]
problems = []
with open(os.path.join(folder, "tnr.lef")) as lef:
    text = lef.read()
macro = re.search(r"^MACRO (\S+)", text, re.M)
size = re.search(r"^\s+SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not macro or not size:
    print("ERROR: tnr.lef has no MACRO with a SIZE")
    sys.exit(1)
layout = kdb.Layout()
layout.read(os.path.join(folder, "tnr.gds"))
tops = [cell.name for cell in layout.top_cells()]
if tops != [macro.group(1)]:
    problems.append(f"tnr.gds has the top cells {tops}, tnr.lef the macro {macro.group(1)}")
expected = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
for cell in layout.top_cells():
    box = cell.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    if any(abs(a - b) > layout.dbu for a, b in zip(found, expected)):
        problems.append(f"tnr.gds cell {cell.name} spans {found} um, tnr.lef SIZE {size.group(1)} BY {size.group(2)}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
for problem in problems:
    print(f"ERROR: {problem}")
if problems:
    sys.exit(1)
print(f"views-check: tnr.gds: top cell {tops[0]}, bounding box {size.group(1)} x {size.group(2)} um as in tnr.lef,"
      f" {layout.cells()} cells, empty: {', '.join(empty) or 'none'}")
print("views-check: gds passed")
endef
export VIEWS_GDS_CHECK

# one KLayout cell with a box on the outline layer, for the bad cases
define VIEWS_GDS_BOX
import os

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.00025
cell = layout.create_cell(os.environ["CELL"])
width, height = (float(value) for value in os.environ["SIZE"].split())
cell.shapes(layout.layer(235, 0)).insert(kdb.DBox(0, 0, width, height))
options = kdb.SaveLayoutOptions()
options.format = "GDS2"
layout.write(os.environ["GDS"], options)
endef
export VIEWS_GDS_BOX

# $(1) check, $(2) folder of views
views_check_run = $(if $(filter gds,$(1)),VIEWS_DIR=$(2) $(PYTHON_EXE) -c "$$VIEWS_GDS_CHECK",$(VIEWS_ENV) \
  VIEWS_WORK=$(VIEWS_WORK) VIEWS_DIR=$(2) VIEWS_STEP=check-$(1) $(RUN_VIEWS))

views-check:
	@mkdir -p $(VIEWS_DIR)/logs
	@$(MAKE) --no-print-directory views-check-block
	@$(MAKE) --no-print-directory -k -j$(VIEWS_JOBS) $(addprefix views-check-,$(VIEWS_CHECKS)) \
	  || { echo "views-check: failed"; exit 1; }
	@$(MAKE) --no-print-directory -k -j$(VIEWS_JOBS) $(addprefix views-bad-,$(VIEWS_BAD_CASES)) views-bad-reports \
	  || { echo "views-check: a bad copy was not rejected as it must be"; exit 1; }
	@echo "views-check: passed, and $(words $(VIEWS_BAD_CASES) reports) bad copies were rejected"
	@$(if $(VIEWS_DEF),$(MAKE) --no-print-directory views-budgets,echo "views-check: no port budgets measured")

views-check-%:
	@start=$$(date +%s); \
	$(call views_check_run,$*,$(VIEWS_DIR)) > $(VIEWS_DIR)/logs/check_$*.log 2>&1; \
	code=$$?; \
	grep -E '^(views-check|ERROR|\[ERROR|Error)' $(VIEWS_DIR)/logs/check_$*.log; \
	test $$code -eq 0 && grep -q "^views-check: $* passed" $(VIEWS_DIR)/logs/check_$*.log \
	  || { echo "views-check: $* failed, see $(VIEWS_DIR)/logs/check_$*.log"; exit 1; }; \
	echo "views-check: $* took $$(( $$(date +%s) - start )) s"

# bad copies
# each case replaces one view in a folder of links to the others, and its check must fail with the message given
VIEWS_BAD := $(VIEWS_DIR)/bad
VIEWS_BAD_CASES := port clock pin parse supply outline lef_size keepout keepout_band keepout_overlap \
  keepout_outside corridor_blocked corridor_narrowed corridor_m4 netlist_port spare_missing spare_output pg_supply \
  spef_port spef_net gds_outline gds_top min_later

views_bad_check_port = lib_ss
views_bad_view_port = tnr_ss.lib
views_bad_expect_port = ERROR: port cfg_irq is missing from tnr_ss.lib
views_bad_make_port = awk '/pin\("cfg_irq"\)/ { skip = 1 } \
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next } { print }' \
  $(VIEWS_DIR)/tnr_ss.lib

views_bad_check_clock = lib_ff
views_bad_view_clock = tnr_ff.lib
views_bad_expect_clock = ERROR: core_clk is not marked as a clock in tnr_ff.lib
views_bad_make_clock = awk '/pin\("core_clk"\)/ { inside = 1 } inside && /clock : true/ { inside = 0; next } { print }' \
  $(VIEWS_DIR)/tnr_ff.lib

views_bad_check_pin = lef
views_bad_view_pin = tnr.lef
views_bad_expect_pin = ERROR: port scan_out[3] is missing from tnr.lef
views_bad_make_pin = awk '/^ *PIN scan_out\[3\]$$/ { skip = 1 } skip { if ($$0 ~ /^ *END scan_out\[3\]$$/) skip = 0; next } \
  { print }' $(VIEWS_DIR)/tnr.lef

views_bad_check_parse = lib_ff
views_bad_view_parse = tnr_ff.lib
views_bad_expect_parse = tnr_ff.lib line
views_bad_make_parse = head -c $$(( $$(stat -c %s $(VIEWS_DIR)/tnr_ff.lib) / 2 )) $(VIEWS_DIR)/tnr_ff.lib

views_bad_check_supply = lib_ss
views_bad_view_supply = tnr_ss.lib
views_bad_expect_supply = ERROR: tnr_ss.lib has supply pins VDD, the block {VDD VSS}
views_bad_make_supply = awk '/^    pg_pin \("VSS"\)/ { skip = 1 } skip { if ($$0 ~ /^    \}/) skip = 0; next } { print }' \
  $(VIEWS_DIR)/tnr_ss.lib

views_bad_check_outline = lef
views_bad_view_outline = tnr.lef
# the expected messages take the outline from the abstract, since the die is not fixed in this file
views_bad_expect_outline = ERROR: tnr.lef is $(shell awk '/^  SIZE / { printf "%.3f x %.3f", $$2 + 1, $$4 }' \
  $(VIEWS_DIR)/tnr.lef) um, the block
views_bad_make_outline = awk '/^  SIZE / { $$2 = $$2 + 1; print "  " $$0; next } { print }' $(VIEWS_DIR)/tnr.lef

views_bad_check_lef_size = gds
views_bad_view_lef_size = tnr.lef
views_bad_expect_lef_size = tnr.lef SIZE $(shell awk '/^  SIZE / { print $$2, "BY", $$4 + 1 }' $(VIEWS_DIR)/tnr.lef)
views_bad_make_lef_size = awk '/^  SIZE / { $$4 = $$4 + 1; print "  " $$0; next } { print }' $(VIEWS_DIR)/tnr.lef

# the abstract as write_abstract_lef leaves it on M4, one blockage over the whole block
views_bad_check_keepout = lef
views_bad_view_keepout = tnr.lef
views_bad_expect_keepout = ERROR: tnr.lef blocks M4 over the monitor keep-out
views_bad_make_keepout = awk '/^  SIZE / { size = $$2 " " $$4 } /^    LAYER / { layer = $$2 } \
  layer == "M4" && /^     RECT / { if (!whole++) print "     RECT  0 0 " size " ;"; next } { print }' $(VIEWS_DIR)/tnr.lef

views_bad_check_keepout_band = lef
views_bad_view_keepout_band = tnr.lef
views_bad_expect_keepout_band = um2 of M2 open outside the monitor keep-out
views_bad_make_keepout_band = awk '/^    LAYER / { layer = $$2; rects = 0 } \
  layer == "M2" && /^     RECT / && ++rects == 3 { next } { print }' $(VIEWS_DIR)/tnr.lef

views_bad_check_keepout_overlap = lef
views_bad_view_keepout_overlap = tnr.lef
views_bad_expect_keepout_overlap = ERROR: tnr.lef has overlapping blockages on M3
views_bad_make_keepout_overlap = awk '/^    LAYER / { layer = $$2; rects = 0 } \
  layer == "M3" && /^     RECT / && ++rects == 1 { print } { print }' $(VIEWS_DIR)/tnr.lef

views_bad_check_keepout_outside = lef
views_bad_view_keepout_outside = tnr.lef
views_bad_expect_keepout_outside = ERROR: tnr.lef has a blockage on M1 outside the block
views_bad_make_keepout_outside = awk '/^  SIZE / { width = $$2 } /^    LAYER / { layer = $$2 } \
  layer == "M1" && /^     RECT / && $$4 == width { $$4 = $$4 + 1; print "     " $$0; next } { print }' $(VIEWS_DIR)/tnr.lef

# the corridor's layers blocked over it as M4 is
views_bad_check_corridor_blocked = lef
views_bad_view_corridor_blocked = tnr.lef
views_bad_expect_corridor_blocked = ERROR: tnr.lef blocks M5 over the monitor corridor
views_bad_make_corridor_blocked = awk '/^    LAYER / { layer = $$2 } layer == "M4" && /^     RECT / { bands = bands $$0 "\n" } \
  layer ~ /^M[567]$$/ && /^     RECT / { if (!copied[layer]++) printf "%s", bands; next } { print }' $(VIEWS_DIR)/tnr.lef

# the M6 blockage west of the corridor 0.5 um wider
views_bad_check_corridor_narrowed = lef
views_bad_view_corridor_narrowed = tnr.lef
views_bad_expect_corridor_narrowed = ERROR: tnr.lef blocks M6 over the monitor corridor
views_bad_make_corridor_narrowed = awk '/^    LAYER / { layer = $$2; rects = 0 } \
  layer == "M6" && /^     RECT / && $$3 > 0 && !rects++ { $$4 = $$4 + 0.5; print "     " $$0; next } { print }' \
  $(VIEWS_DIR)/tnr.lef

# M4 opened over the corridor as M5 is
views_bad_check_corridor_m4 = lef
views_bad_view_corridor_m4 = tnr.lef
views_bad_expect_corridor_m4 = ERROR: tnr.lef leaves M4 open over the monitor corridor
views_bad_make_corridor_m4 = awk 'FNR == NR { if (/^    LAYER /) layer = $$2; if (layer == "M5" && /^     RECT /) bands = bands $$0 "\n"; \
  next } /^    LAYER / { layer = $$2 } layer == "M4" && /^     RECT / { if (!copied++) printf "%s", bands; next } { print }' \
  $(VIEWS_DIR)/tnr.lef $(VIEWS_DIR)/tnr.lef

views_bad_check_netlist_port = netlist
views_bad_view_netlist_port = tnr.v
views_bad_expect_netlist_port = ERROR: port cfg_irq is missing from tnr.v
views_bad_make_netlist_port = sed 's/\<cfg_irq\>/cfg_interrupt/g' $(VIEWS_DIR)/tnr.v

views_bad_check_spare_missing = netlist
views_bad_view_spare_missing = tnr.v
views_bad_expect_spare_missing = ERROR: spare cell spare_00_buf0 is missing from tnr.v
views_bad_make_spare_missing = grep -v '^ BUFx2_ASAP7_75t_L spare_00_buf0 ' $(VIEWS_DIR)/tnr.v

views_bad_check_spare_output = netlist
views_bad_view_spare_output = tnr.v
views_bad_expect_spare_output = ERROR: output Y of spare cell spare_00_inv0 is on spare_00_low in tnr.v, not open
views_bad_make_spare_output = sed 's/^\( INVx1_ASAP7_75t_L spare_00_inv0 (.A(spare_00_low)\));/\1, .Y(spare_00_low));/' \
  $(VIEWS_DIR)/tnr.v

views_bad_check_pg_supply = pg
views_bad_view_pg_supply = tnr.pg.v
views_bad_expect_pg_supply = ERROR: port VDD is missing from tnr.pg.v
views_bad_make_pg_supply = sed '1s/.*/\/\/ tnr.v in place of the supply netlist, from 6_final.odb by mk\/views.mk/' $(VIEWS_DIR)/tnr.v

views_bad_check_spef_port = spef_ss
views_bad_view_spef_port = tnr_ss.spef
views_bad_expect_spef_port = ERROR: port cfg_irq is missing from the *PORTS of tnr_ss.spef
views_bad_make_spef_port = awk 'ports && /^cfg_irq O$$/ { next } /^\*PORTS/ { ports = 1 } /^\*D_NET/ { ports = 0 } { print }' \
  $(VIEWS_DIR)/tnr_ss.spef

views_bad_check_spef_net = spef_ff
views_bad_view_spef_net = tnr_ff.spef
views_bad_expect_spef_net = ERROR: tnr_ff.spef leaves 1 loaded drivers of tnr.v without parasitics
views_bad_make_spef_net = awk '/^\*D_NET \*1 / { skip = 1 } skip { if (/^\*END/) skip = 0; next } { print }' \
  $(VIEWS_DIR)/tnr_ff.spef

views_bad_check_gds_outline = gds
views_bad_view_gds_outline = tnr.gds
views_bad_expect_gds_outline = ERROR: tnr.gds cell tnr spans
views_bad_make_gds_outline = CELL=$(TOP_MODULE) SIZE="$$(awk '/^  SIZE / { print $$2 + 1, $$4 }' $(VIEWS_DIR)/tnr.lef)" \
  GDS=/dev/stdout $(PYTHON_EXE) -c "$$VIEWS_GDS_BOX"

views_bad_check_gds_top = gds
views_bad_view_gds_top = tnr.gds
views_bad_expect_gds_top = ERROR: tnr.gds has the top cells ['tnr_block'], tnr.lef the macro tnr
views_bad_make_gds_top = CELL=tnr_block SIZE="$$(awk '/^  SIZE / { print $$2, $$4 }' $(VIEWS_DIR)/tnr.lef)" \
  GDS=/dev/stdout $(PYTHON_EXE) -c "$$VIEWS_GDS_BOX"

# a min view whose first clock-to-output table lies 100 ps above its own, and so above the max view's
views_bad_check_min_later = lib_ss_min
views_bad_view_min_later = tnr_ss_min.lib
views_bad_expect_min_later = ERROR: the cell_rise table of $(call views_first_output,$(VIEWS_DIR)/tnr_ss_min.lib,pin) is later in \
  tnr_ss_min.lib than in tnr_ss.lib
views_bad_make_min_later = $(call views_later_table,100,$(VIEWS_DIR)/tnr_ss_min.lib)

$(addprefix views-bad-,$(VIEWS_BAD_CASES)): views-bad-%:
	@rm -rf $(VIEWS_BAD)/$* && mkdir -p $(VIEWS_BAD)/$*
	@for view in $(filter-out $(views_bad_view_$*),$(VIEWS_FILES)); do \
	  ln -s $(CURDIR)/$(VIEWS_DIR)/$$view $(VIEWS_BAD)/$*/ || exit 1; \
	done
	@$(views_bad_make_$*) > $(VIEWS_BAD)/$*/$(views_bad_view_$*) \
	  || { echo "views-check: the $* case could not be made"; exit 1; }
	@if cmp -s $(VIEWS_DIR)/$(views_bad_view_$*) $(VIEWS_BAD)/$*/$(views_bad_view_$*); then \
	  echo "views-check: the $* case left $(views_bad_view_$*) unchanged"; exit 1; \
	fi; \
	if $(call views_check_run,$(views_bad_check_$*),$(VIEWS_BAD)/$*) > $(VIEWS_BAD)/$*.log 2>&1; then \
	  echo "views-check: the $* case passed, but it must fail"; exit 1; \
	elif grep -qF -- "$(views_bad_expect_$*)" $(VIEWS_BAD)/$*.log; then \
	  echo "views-check: the $* case failed as expected ($(views_bad_expect_$*))"; \
	else \
	  echo "views-check: the $* case failed without '$(views_bad_expect_$*)', see $(VIEWS_BAD)/$*.log"; exit 1; \
	fi

# a sign-off folder without its reports must stop the copy
views-bad-reports:
	@rm -rf $(VIEWS_BAD)/reports && mkdir -p $(VIEWS_BAD)/reports/signoff
	@echo '{"inputs": {}}' > $(VIEWS_BAD)/reports/signoff/report.json
	@expected="views: no sign-off timing reports in $(VIEWS_BAD)/reports/signoff/timing"; \
	if $(MAKE) --no-print-directory views-reports VIEWS_SIGNOFF=$(VIEWS_BAD)/reports/signoff \
	    VIEWS_REPORTS=$(VIEWS_BAD)/reports/copy > $(VIEWS_BAD)/reports.log 2>&1; then \
	  echo "views-check: the reports case passed, but it must fail"; exit 1; \
	elif grep -qF -- "$$expected" $(VIEWS_BAD)/reports.log; then \
	  echo "views-check: the reports case failed as expected ($$expected)"; \
	else \
	  echo "views-check: the reports case failed without '$$expected', see $(VIEWS_BAD)/reports.log"; exit 1; \
	fi
