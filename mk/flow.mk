FLOW_BUILD ?= build/flow
THREADS ?= 8
# the layout is built for the 1.0 GHz grade; DESIGN_JSON=designs/tnr_1100.json builds it at 0.909 ns for the
# 1.1 GHz grade, see CONFIG_1100
DESIGN_JSON ?= design.json
export DESIGN_JSON
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3

RTL_FILES = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
TOP_MODULE = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))

# the flow reads the functional constraints that its design file names; the shift mode's are for sign-off and the
# views
FLOW_FUNC_SDC = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["flow"]["sdc"]))' $(DESIGN_JSON))
FLOW_SDC = $(FLOW_FUNC_SDC) constraints/tnr_func_body.sdc constraints/tnr_common.sdc flow/constraints.tcl
SYNTH_INPUTS = $(DESIGN_JSON) $(RTL_FILES) flow/synth.tcl flow/kit.tcl flow/abc.script $(FLOW_FUNC_SDC) flow/constraints.tcl
FLOORPLAN_INPUTS = $(FLOW_BUILD)/synth.v flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/floorplan.json \
  flow/floorplan.tcl flow/monitor.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl $(FLOW_SDC)
GLOBAL_INPUTS = $(FLOW_BUILD)/2_floorplan.odb flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/floorplan.json \
  flow/global_place.tcl flow/scan.tcl flow/pins.tcl $(FLOW_SDC)
PLACE_INPUTS = $(FLOW_BUILD)/3_gpl.odb flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/place.tcl flow/monitor.tcl flow/spares.tcl \
  $(FLOW_SDC)
CTS_INPUTS = $(FLOW_BUILD)/3_place.odb flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/repair.tcl flow/cts.tcl flow/scan.tcl \
  flow/scan_reorder.tcl flow/port_registers.tcl flow/gated_leaves.tcl flow/clock_leaves.tcl flow/clock_slew.tcl flow/density.tcl \
  $(FLOW_SDC)
ROUTE_INPUTS = $(FLOW_BUILD)/4_cts.odb flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/repair.tcl flow/route.tcl \
  $(FLOW_SDC)
ECO_INPUTS = $(FLOW_BUILD)/5_route.odb flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/repair.tcl flow/eco.tcl \
  flow/eco_procs.tcl flow/eco_shift.tcl flow/eco_route.tcl flow/eco_extract.tcl constraints/tnr_shift.sdc flow/clock_leaves.tcl flow/clock_slew.tcl \
  $(FLOW_SDC)
FINISH_INPUTS = $(FLOW_BUILD)/5_eco.odb flow/setup.tcl flow/kit.tcl flow/checks.tcl flow/finish.tcl \
  $(FLOW_SDC)

# ECO_REROUTE=0 lets the ECO stage change only what moves no wire (Vt swaps) and report the rest
ECO_REROUTE ?= 1
FLOW_ENV = BUILD_DIR=$(FLOW_BUILD) PROJECT_DIR=$(CURDIR) TOP=$(TOP_MODULE) THREADS=$(THREADS) DESIGN_JSON=$(DESIGN_JSON) \
  ECO_REROUTE=$(ECO_REROUTE)
RUN_OPENROAD = $(FLOW_ENV) $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth synth-units floorplan place cts route eco final gds ci-flow check-floorplan check-floorplan-bad \
  floorplan-reference

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/3_place.odb
cts: $(FLOW_BUILD)/4_cts.odb
route: $(FLOW_BUILD)/5_route.odb
eco: $(FLOW_BUILD)/5_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# a stage reruns only when the digest of its inputs changes, so a rebuilt file with the same content
# stops the chain there
$(FLOW_BUILD)/%.digest: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS); $(if $(DIGEST_SETTINGS),echo "$(DIGEST_SETTINGS)";) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth.digest: INPUTS = $(SYNTH_INPUTS)
$(FLOW_BUILD)/floorplan.digest: INPUTS = $(FLOORPLAN_INPUTS)
$(FLOW_BUILD)/global.digest: INPUTS = $(GLOBAL_INPUTS)
$(FLOW_BUILD)/place.digest: INPUTS = $(PLACE_INPUTS)
$(FLOW_BUILD)/cts.digest: INPUTS = $(CTS_INPUTS)
$(FLOW_BUILD)/route.digest: INPUTS = $(ROUTE_INPUTS)
$(FLOW_BUILD)/eco.digest: INPUTS = $(ECO_INPUTS)
$(FLOW_BUILD)/eco.digest: private DIGEST_SETTINGS = ECO_REROUTE=$(ECO_REROUTE)
$(FLOW_BUILD)/finish.digest: INPUTS = $(FINISH_INPUTS)
$(FLOW_BUILD)/floorplan.digest: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/global.digest: $(FLOW_BUILD)/2_floorplan.odb
$(FLOW_BUILD)/place.digest: $(FLOW_BUILD)/3_gpl.odb
$(FLOW_BUILD)/cts.digest: $(FLOW_BUILD)/3_place.odb
$(FLOW_BUILD)/route.digest: $(FLOW_BUILD)/4_cts.odb
$(FLOW_BUILD)/eco.digest: $(FLOW_BUILD)/5_route.odb
$(FLOW_BUILD)/finish.digest: $(FLOW_BUILD)/5_eco.odb

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.digest
	$(FLOW_ENV) $(YOSYS) -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl

# cells by unit, from a synthesis that keeps the units apart; optimization then stops at unit boundaries, so the
# total lies above the flat netlist's
UNITS_BUILD := build/units
synth-units:
	@mkdir -p $(UNITS_BUILD)
	$(FLOW_ENV) BUILD_DIR=$(UNITS_BUILD) SYNTH_UNITS=1 $(YOSYS) -q -l $(UNITS_BUILD)/synth.log -c flow/synth.tcl
	@awk '/design hierarchy/ { on = 1 } on && /^ +[0-9]+ [A-Za-z_0-9]+(\$$tnr\.[^ .]+)?$$/' $(UNITS_BUILD)/synth_units.txt

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.digest
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/2_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/3_gpl.odb: $(FLOW_BUILD)/global.digest
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/3_gpl.log flow/global_place.tcl

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.digest
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/3_place.log flow/place.tcl

# clock pin slew at TT, which the stages do not time, is reported after the tree and around the ECO
RUN_CLOCK_SLEW = $(RUN_OPENROAD) -log $(FLOW_BUILD)/$(1)_clock_slew.log flow/clock_slew.tcl > /dev/null \
  && tail -1 $(FLOW_BUILD)/$(1)_clock_slew.log

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.digest
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/4_cts.log flow/cts.tcl
	CLOCK_SLEW_STAGE=4_cts $(call RUN_CLOCK_SLEW,4_cts)

$(FLOW_BUILD)/5_route.odb: $(FLOW_BUILD)/route.digest
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/5_route.log flow/route.tcl

# timing repair on the extracted routed design, see flow/eco.tcl; extraction runs in sessions of its own, before
# and after, see flow/eco_extract.tcl
$(FLOW_BUILD)/5_eco.odb: $(FLOW_BUILD)/eco.digest
	ECO_STAGE=5_route ECO_SPEF=5_eco_before $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_eco_before.log flow/eco_extract.tcl
	CLOCK_SLEW_STAGE=5_route CLOCK_SLEW_SPEF=$(FLOW_BUILD)/5_eco_before.spef $(call RUN_CLOCK_SLEW,5_route)
	rm -f $@ $(FLOW_BUILD)/5_eco_edit.odb $(FLOW_BUILD)/5_eco_nets.txt $(FLOW_BUILD)/5_eco_access.txt \
	  $(FLOW_BUILD)/5_eco_route_*.log
	@# hold in the shift mode, which the other sessions do not time, see flow/eco_shift.tcl
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/5_eco_shift.log flow/eco_shift.tcl > /dev/null \
	  && cat $(FLOW_BUILD)/reports/5_route_shift_summary.txt
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/5_eco.log flow/eco.tcl
	@# a pin without an access point (DRT-1231) ends the routing session; its net loses its wires too, and the
	@# routing starts again, three times at most
	for attempt in 1 2 3; do \
	  if $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_eco_route_$$attempt.log flow/eco_route.tcl; then break; fi; \
	  pins=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	    $(FLOW_BUILD)/5_eco_route_$$attempt.log); \
	  if [ -z "$$pins" ] || [ $$attempt = 3 ]; then exit 1; fi; \
	  echo "eco route: attempt $$attempt stopped on pins without access points: $$pins"; \
	  echo "$$pins" >> $(FLOW_BUILD)/5_eco_access.txt; \
	done
	test -f $@
	ECO_STAGE=5_eco ECO_SPEF=5_eco_after $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_eco_after.log flow/eco_extract.tcl
	CLOCK_SLEW_STAGE=5_eco CLOCK_SLEW_SPEF=$(FLOW_BUILD)/5_eco_after.spef $(call RUN_CLOCK_SLEW,5_eco)
	ECO_STAGE=5_eco ECO_SPEF=5_eco_after $(RUN_OPENROAD) -log $(FLOW_BUILD)/5_eco_shift_after.log flow/eco_shift.tcl \
	  > /dev/null && cat $(FLOW_BUILD)/reports/5_eco_shift_summary.txt

# the final stage also writes the DEF that the GDS is streamed from, and the netlist
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/finish.digest
	$(RUN_OPENROAD) -log $(FLOW_BUILD)/6_final.log flow/finish.tcl

# the kit's cell layouts are read in place, and the SRAMs, which have none, stay empty cells
KIT_DIR = $(FLOW_HOME)/platforms/asap7
# the RVT cells are the buffers that the ECO stage's hold repair may take
STREAM_LEFS = $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_DIR)/lef/fakeram7_64x256.lef $(KIT_DIR)/lef/fakeram_256x64.lef
STREAM_GDS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb flow/stream.py
	klayout -zz -r flow/stream.py -rd tech_file=$(KIT_DIR)/KLayout/asap7.lyt -rd def_file=$(FLOW_BUILD)/6_final.def \
	  -rd top_name=$(TOP_MODULE) -rd "lef_files=$(STREAM_LEFS)" -rd "gds_files=$(STREAM_GDS)" \
	  -rd "allow_empty=fakeram" -rd out_file=$@ > $(FLOW_BUILD)/6_final_gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/6_final_gds.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/6_final_gds.log

ci-flow: $(FLOW_BUILD)/3_gpl.odb

# die, core and macro places of release 1.1, which every floorplan keeps. The file is generated from release
# 1.1's floorplan database: make floorplan-reference REFERENCE_DB=(that build)/flow/2_floorplan.odb
FLOORPLAN_REFERENCE := tests/fixtures/floorplan_release11.json
REFERENCE_DB ?=
floorplan-reference:
	@test -f "$(REFERENCE_DB)" || { echo "floorplan-reference: no database REFERENCE_DB=$(REFERENCE_DB)"; exit 1; }
	$(OPENROAD) -python -exit scripts/floorplan_reference.py --database $(REFERENCE_DB) \
	  --described "2_floorplan.odb of release 1.1 (tag v1.1)" --out $(FLOORPLAN_REFERENCE)

# the legal database is judged with CHECK_DB=$(FLOW_BUILD)/3_place.odb CHECK_OPTIONS=
CHECK_DB ?= $(FLOW_BUILD)/3_gpl.odb
CHECK_OPTIONS ?= --global-placement
check-floorplan: $(CHECK_DB)
	$(OPENROAD) -python -exit scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_floorplan.odb \
	  --placed $(CHECK_DB) --settings flow/floorplan.json --reference $(FLOORPLAN_REFERENCE) $(CHECK_OPTIONS)

# each bad case must fail with the message in its .expect file. A .json case overrides part of the settings, and
# a .tcl case writes a changed copy of the placed database (from DB to OUT) that is judged in its place
check-floorplan-bad: $(FLOW_BUILD)/3_gpl.odb
	@for case in tests/cases/floorplan/*.json tests/cases/floorplan/*.tcl; do \
	  expected=$$(cat $${case%.*}.expect); \
	  placed=$(FLOW_BUILD)/3_gpl.odb; \
	  override="--override $$case"; \
	  if [ "$${case##*.}" = tcl ]; then \
	    placed=$(FLOW_BUILD)/bad_case.odb; \
	    override=; \
	    rm -f $$placed; \
	    if ! DB=$(FLOW_BUILD)/3_gpl.odb OUT=$$placed $(OPENROAD) -no_init -no_splash -exit $$case \
	        > $(FLOW_BUILD)/bad_case.log 2>&1 || [ ! -f $$placed ]; then \
	      cat $(FLOW_BUILD)/bad_case.log; echo "$$case: wrote no database"; exit 1; \
	    fi; \
	  fi; \
	  if $(OPENROAD) -python -exit scripts/check_floorplan.py --floorplan $(FLOW_BUILD)/2_floorplan.odb \
	      --placed $$placed --settings flow/floorplan.json --reference $(FLOORPLAN_REFERENCE) --global-placement \
	      $$override > $(FLOW_BUILD)/bad_case.log 2>&1; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  if ! grep -qF "$$expected" $(FLOW_BUILD)/bad_case.log; then \
	    cat $(FLOW_BUILD)/bad_case.log; echo "$$case: failed without '$$expected'"; exit 1; \
	  fi; \
	  echo "$$case: failed as expected ($$expected)"; \
	done

.PHONY: FORCE
FORCE:
