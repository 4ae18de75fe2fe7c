# unit benches of the current input, lanes, register port and output

BACK_RTL ?= rtl
BACK_BUILD ?= build/unit/back
BACK_TESTS ?= lane regs cur_in out cfg_port
BACK_JOBS ?= 4

back_files_lane := tnr_lane.sv tnr_clock_gate.sv
back_files_regs := tnr_regs.sv tnr_cfg_port.sv tnr_sync.sv tnr_reset_sync.sv tnr_clock_gate.sv
back_files_cur_in := tnr_cur_in.sv tnr_sram_64x256.sv tnr_clock_gate.sv
back_files_out := tnr_out.sv tnr_clock_gate.sv
back_files_cfg_port := tnr_cfg_port.sv tnr_sync.sv tnr_reset_sync.sv tnr_clock_gate.sv

.PHONY: unit-back unit-cfg-port-bad

unit-back:
	@passed=0; failed=0; \
	for test in $(BACK_TESTS); do \
	  case $$test in \
	    lane) files="$(back_files_lane)" ;; \
	    regs) files="$(back_files_regs)" ;; \
	    cur_in) files="$(back_files_cur_in)" ;; \
	    out) files="$(back_files_out)" ;; \
	    cfg_port) files="$(back_files_cfg_port)" ;; \
	    *) files="" ;; \
	  esac; \
	  dir=$(BACK_BUILD)/$$test; \
	  rm -rf $$dir; mkdir -p $$dir; \
	  sources="tests/unit/back/$${test}_tb.sv tests/models/icg_model.sv tb/models/fakeram7_64x256.sv"; \
	  for file in $$files; do sources="$$sources $(BACK_RTL)/$$file"; done; \
	  if verilator --binary --timing -j $(BACK_JOBS) -Wno-fatal --top-module $${test}_tb -Mdir $$dir/obj \
	       $$sources > $$dir/build.log 2>&1 \
	     && timeout 120 $$dir/obj/V$${test}_tb > $$dir/run.log 2>&1 \
	     && grep -q '^TEST PASS' $$dir/run.log; then \
	    echo "$$test: pass"; passed=$$((passed + 1)); \
	  else \
	    echo "$$test: FAIL (see $$dir)"; grep -h -m 5 "^$${test}:\|%Error" $$dir/build.log $$dir/run.log 2>/dev/null; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the register port bench on a copy whose acknowledge is taken from the first stage of the idle synchronizer
CFG_PORT_BAD := build/unit/cfg_port_bad
unit-cfg-port-bad:
	@rm -rf $(CFG_PORT_BAD) && mkdir -p $(CFG_PORT_BAD)/rtl
	@cp $(addprefix $(BACK_RTL)/,$(back_files_cfg_port)) $(CFG_PORT_BAD)/rtl/
	@sed 's/assign answer = launch_q && !core_idle_sync;/assign answer = launch_q \&\& !u_sync_idle.stage_q;/' \
		$(BACK_RTL)/tnr_cfg_port.sv > $(CFG_PORT_BAD)/rtl/tnr_cfg_port.sv
	@! cmp -s $(BACK_RTL)/tnr_cfg_port.sv $(CFG_PORT_BAD)/rtl/tnr_cfg_port.sv \
		|| { echo "UNIT-CFG-PORT-BAD FAIL: sed left the register port unchanged"; exit 1; }
	@if $(MAKE) --no-print-directory unit-back BACK_TESTS=cfg_port BACK_RTL=$(CFG_PORT_BAD)/rtl \
		BACK_BUILD=$(CFG_PORT_BAD)/run; then \
		echo "UNIT-CFG-PORT-BAD FAIL: the bench passed on a one-stage idle synchronizer"; exit 1; \
	fi
	@grep -q '^TEST FAIL' $(CFG_PORT_BAD)/run/cfg_port/run.log \
		|| { echo "UNIT-CFG-PORT-BAD FAIL: the bench failed before its sweep ended"; exit 1; }
	@echo "UNIT-CFG-PORT-BAD PASS: the bench fails on a one-stage idle synchronizer"
